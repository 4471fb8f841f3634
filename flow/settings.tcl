# Settings shared by the OpenROAD stages, run from the repository root

set_thread_count 4

set build_dir build/cfe
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# Floorplan
set target_utilization 0.53
set aspect_ratio 1.3
set core_margin 17.5
set macro_halo 30.0
set min_window_gap 100.0
set band_floor 35.0

# Planned north-south nets through each SRAM row, where the side gaps of a window row take the
# reset, scan enable and BIST trees, and the share of the vertical tracks (Metal2 and Metal4) that
# global routing can use in a gap between macros
set window_row_crossings 240
set window_side_crossings 200
set small_row_crossings 200
set gap_track_use 0.6

# Routing layers
set min_signal_layer Metal2
set max_signal_layer Metal5
set pin_layer Metal4

# Scan
set scan_chains 8

# Placement
set place_density_margin 0.05
# The north band's own density in its second placement: its padded cells fill 0.38 of it, and
# repair and the tree add 15 to 20% to the cell area, which leaves the band under 0.7
set north_density 0.55

# Reset trees, on every net that clears more than 64 registers
set reset_min_clears 64
set reset_fanout 8
set reset_leaf_cell sg13g2_buf_4
set reset_branch_cell sg13g2_buf_8
set reset_root_cell sg13g2_buf_16

# Libraries for the corners that timing repair sees
proc read_libraries {} {
  global platform_dir sram_dir sram_masters
  define_corners slow fast
  read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach master $sram_masters {
    read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
  }
}

proc read_technology {} {
  global platform_dir sram_dir sram_masters
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
  }
}

# Capacitance by corner
# The sign-off extraction gives the slow and fast corners the nominal rules' capacitance times 1.12
# and 0.88 (the C_UNIT of its SPEF files). The flow timed both corners on the nominal figure, and its
# own extraction read bist_fail[5] at -1.225 ns where sign-off read -1.853 (run r09); with the slow
# corner's capacitance scaled, the same database and SPEF gave -1.853, -1.605 and -1.164 ns on the
# three worst endpoints, as sign-off did. Estimates and extracted wires are scaled alike.
set corner_cap_scale {slow 1.12 fast 0.88}

# Wire resistance and capacitance for the estimates
# The platform's setRC.tcl gives Metal5 0.086 fF/um and Metal2 to Metal4 2.5 to 0.6 ohm/um. Fitted
# by least squares to this design's own extraction (run r10's routed database, 52,472 nets of more
# than 5 um: the SPEF's total capacitance and resistance of each net against its routed length on
# each layer and its count of vias), the rules give 0.125, 0.179, 0.162 and 0.191 fF/um on Metal2 to
# Metal5, 0.44 ohm/um on each, and 20 ohm and 0.17 fF per via. With the platform's values, the
# global route of r10 read -0.354 ns at the slow corner where its extraction read -1.753; with the
# fitted ones it read -1.211, and each range of estimated net capacitance from 10 fF up extracted
# within 1.02 to 1.06 times the estimate in total. The estimate of a net before routing uses the
# mean over that design's routed length: 0.184 fF/um and 2.58 ohm/um, vias included, counted over
# all routed nets (scripts/rc_fit.py, which counts vias only on the nets that it fits, prints 0.183
# and 2.53). Clock nets keep the platform's figures. Metal1 carries no routing.
set layer_rc {
  Metal1 8.54576e-03 1e-10
  Metal2 0.44e-3 0.125e-3
  Metal3 0.44e-3 0.179e-3
  Metal4 0.44e-3 0.162e-3
  Metal5 0.44e-3 0.191e-3
}
set via_rc {Via1 20e-3 Via2 20e-3 Via3 20e-3 Via4 20e-3 TopVia1 0.4e-3 TopVia2 0.22e-3}
set signal_wire_rc {2.58e-3 0.184e-3}
set clock_wire_rc {2.48603e-3 1.44812e-4}

# The values above, set once for each corner of the session with the capacitance scaled. A session
# may load one corner only (the clock report, the timing views).
proc set_parasitics {} {
  global layer_rc via_rc signal_wire_rc clock_wire_rc corner_cap_scale
  foreach corner [sta::scenes] {
    if {![dict exists $corner_cap_scale $corner]} {
      utl::error FLW 8 "no capacitance scale for corner $corner"
    }
    set scale [dict get $corner_cap_scale $corner]
    foreach {layer resistance capacitance} $layer_rc {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance \
        -capacitance [expr {$capacitance * $scale}]
    }
    foreach {via resistance} $via_rc {
      set_layer_rc -corner $corner -via $via -resistance $resistance
    }
    lassign $signal_wire_rc resistance capacitance
    set_wire_rc -corner $corner -signal -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    lassign $clock_wire_rc resistance capacitance
    set_wire_rc -corner $corner -clock -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
}

# An extracted SPEF, at one corner's capacitance: a copy beside it whose C_UNIT carries the scale
proc corner_spef {spef corner} {
  global corner_cap_scale
  if {![dict exists $corner_cap_scale $corner]} {
    utl::error FLW 5 "no capacitance scale for corner $corner"
  }
  set scale [dict get $corner_cap_scale $corner]
  set copy "[file rootname $spef]_$corner.spef"
  set in [open $spef r]
  set out [open $copy w]
  set found 0
  while {[gets $in line] >= 0} {
    if {!$found && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $scale}] $unit"
      set found 1
    }
    puts $out $line
  }
  close $in
  close $out
  if {!$found} {
    file delete $copy
    utl::error FLW 6 "$spef has no C_UNIT line"
  }
  return $copy
}

# An extracted SPEF read at every corner of the session, each at its own capacitance. A corner's
# copy that is newer than the SPEF is read as it stands, so that sessions of one corner each can
# read the hand-off copies side by side.
proc read_extracted {spef} {
  if {![file readable $spef]} {
    utl::error FLW 7 "cannot read $spef"
  }
  foreach corner [sta::scenes] {
    set copy "[file rootname $spef]_$corner.spef"
    if {![file exists $copy] || [file mtime $copy] < [file mtime $spef]} {
      set copy [corner_spef $spef $corner]
    }
    read_spef -corner $corner $copy
  }
}

# Fanout that repair keeps to, below the kit's limit of 8: sign-off counts antenna diodes as loads,
# and the diodes that the antenna rounds put on long nets after repair took four nets to 11 and 12
# (run r09).
set repair_max_fanout 6

# Slew that repair keeps to on signal nets, far below the kit's 2.51 ns: after global routing,
# u_cmd.check_expired missed by 1.46 ns behind three gates of one drive strength (sg13g2_nand3_1 has
# no larger size) that drove 33 to 67 fF across the north band at 0.6 to 0.9 ns of slew, and
# setup repair's gains there were lost again on the next route (run r10, first trial). With this
# limit repair buffers such wires wherever they are, before setup repair needs to.
set repair_max_slew 0.75

# Constraints as the flow reads them: functional mode with scan_en free, so that shift paths are
# timed at the functional clock. Any STA warning while reading, or any problem that check_setup
# finds, stops the stage, so that a constraint matching nothing cannot pass unnoticed.
proc read_constraints {} {
  global cfe_scan_enable_free repair_max_fanout repair_max_slew
  set cfe_scan_enable_free 1
  set files {constraints/cfe_func.sdc}
  if {[llength [get_ports -quiet scan_in_*]]} {
    lappend files constraints/cfe_scan_ports.sdc
  }
  utl::teeStringBegin
  foreach file $files {
    read_sdc $file
  }
  set messages [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $messages]
  if {[llength $warnings]} {
    utl::error FLW 1 "constraints raised [llength $warnings] warnings: [join $warnings {; }]"
  }
  set_max_fanout $repair_max_fanout [current_design]
  set_max_transition $repair_max_slew [current_design]
  check_constraints
}

# Before the chains are stitched, the scan flops' SCD and SCE inputs float and count as
# unconstrained endpoints. Only those are let through, and only until the scan ports exist. The spare
# flops' clock pins are tied low until an ECO uses them, so they are let through as unclocked, and
# no other register is.
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -multiple_clock -no_clock \
    -loops -generated_clocks
  set messages [string trim [utl::teeStringEnd]]
  set stitched [llength [get_ports -quiet scan_in_*]]
  set problems {}
  set floating 0
  set unclocked 0
  set spare_clocks 0
  foreach line [split $messages "\n"] {
    if {[regexp {^Warning: There are \d+ unconstrained endpoints\.$} $line]} continue
    if {[regexp {^Warning: There are (\d+) unclocked register/latch pins\.$} $line - count]} {
      incr unclocked $count
      continue
    }
    if {!$stitched && [regexp {^  \S+/SC[DE]$} $line]} {
      incr floating
      continue
    }
    if {[regexp {^  spare_\S+_flop/CLK$} $line]} {
      incr spare_clocks
      continue
    }
    if {[string trim $line] ne ""} {
      lappend problems $line
    }
  }
  if {$floating} {
    puts "check_setup: $floating scan inputs wait for stitching"
  }
  if {$unclocked != $spare_clocks} {
    lappend problems "$unclocked unclocked register pins, of which $spare_clocks are spare flops' clocks"
  } elseif {$spare_clocks} {
    puts "check_setup: $spare_clocks spare flops' clock pins tied off"
  }
  if {[llength $problems]} {
    puts [join [lrange $problems 0 20] "\n"]
    utl::error FLW 2 "check_setup is not clean ([llength $problems] lines)"
  }
}

# Every supply pin of every instance is on VDD or VSS
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    utl::error FLW 3 "$open supply pins are not on VDD or VSS"
  }
}

proc add_supply_connections {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
}

# Cells that repair and the tree builder must not use: the platform's list, and the smallest buffer.
# The clock gates are instantiated by name and stay. Repair put sg13g2_buf_1 on long wires, where
# it drove 190 to 250 fF, and one such buffer drove the window address at 2.5 ns against the
# macro's 0.6 ns (run r05).
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}

proc load_stage {odb} {
  global dont_use_cells
  read_db $odb
  read_libraries
  set_dont_use $dont_use_cells
  set_parasitics
  read_constraints
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_sdc -no_timestamp $build_dir/$name.sdc
}

# The clock gates are instantiated from the platform's dont-use list. Repair never swaps them (no
# other cell has their footprint) and never removes them, so only their count is watched.
proc count_clock_gates {} {
  return [llength [get_cells -quiet -hier -filter "ref_name == sg13g2_slgcp_1"]]
}

# Clock tree
# Up to run r22 the tree builder took sg13g2_buf_16 as root buffer, and it forces a buffer of the
# root's type at every leaf of each clock net's H-tree; the design-wide fanout of 6 (below) also
# stopped each H-tree only below six sinks a leaf. With 100 gated clock nets, each with a tree of
# its own, that gave 1,744 buffers, all sg13g2_buf_16, driving 3 to 4 sinks on average, and 130 more
# for latency balancing: 85,868 um2 and 22.4 mW of the 54.5 mW at the workload (runs/r23).
# - Root, tree and leaf buffers are sg13g2_buf_8: eight clock pins and 100 um of wire (about 40 fF)
#   take it to about 60 ps at the typical corner, and a segment of 300 um with two buffer inputs
#   (about 60 fF) to about 75 ps, both well within the 150 ps that sign-off allows at clock pins.
#   sg13g2_buf_4 leaves and tree buffers took the skew at the slow corner from 0.41 to 0.76 ns and
#   more clock pins over the global route's slew limit (r23, trials D and E).
# - The tree builder runs with the kit's fanout limit of 8, which it takes as the leaf's size: it
#   halves a net's sinks until a leaf holds fewer than 8. Clusters of the largest nets are up to 8
#   registers within 100 um.
# - Buffers every 300 um on the trunks, where 100 um gave 1,465 tree cells against 1,144 (r23, C and
#   B) with no better skew.
set clock_fanout_limit 8
set cts_cluster_size 8
set cts_cluster_diameter 100
set cts_buffer_distance 300
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8}
set cts_leaf_buffer sg13g2_buf_8
set cts_tree_buffer sg13g2_buf_8
set cts_root_buffer sg13g2_buf_8
set sram_clock_lead 0.5
set sram_clock_pins {A_CLK A_BIST_CLK}
set hold_margin 0.08

# Routing
# Twelve threads, fixed, so that a route repeats exactly: the router took 94 minutes on eight in
# run r10, with 26,128 violations after its first pass. Adjustments of 0.65 on Metal2 and 0.5 on
# Metal3, which the platform's notes advise for this size, were tried in run r11: the first global
# route had no overflow but read 0.84 ns worse at the slow corner, and the route after the first
# repair round had not converged after 50 minutes. The values below stay.
set route_threads 12
set layer_adjustments {Metal2 0.4 Metal3 0.3 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp

# Finishing
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Antenna rounds after a detailed route: diodes on the nets over the ratio, and a detailed route of
# what they changed, until none is left or the rounds run out
proc antenna_rounds {report} {
  global antenna_diode
  for {set round 1} {$round <= 3} {incr round} {
    set nets [check_antennas]
    puts "antenna round $round: $nets nets over the ratio"
    if {!$nets} break
    repair_antennas $antenna_diode -ratio_margin 20
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
  }
  set nets [check_antennas -report_file [file rootname $report]_antenna.rpt]
  puts "antennas after the route: $nets nets over the ratio"
}

# Buffer chains
# Setup repair strings buffers in series that each drive one other buffer a few microns away: 34
# sg13g2_buf_2 ahead of u_cmd.check_expired took 4 ns at the slow corner and missed setup by
# 1.17 ns after global routing (run r09), while hold through the chain had 2 ns to spare, and after
# the tree 50 of them took 6 ns on the same path (run r10). Every buffer of such a chain but the last
# goes, after each setup repair on placement estimates and in the ECO. Clock nets, nets kept from
# repair (the reset trees) and port nets are left alone.
proc remove_buffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [$output getSigType] eq "CLOCK" || [$input getSigType] eq "CLOCK"} continue
    if {[$input isDoNotTouch] || [$output isDoNotTouch] || [llength [$output getBTerms]]} continue
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lassign [[lindex $loads 0] getLocation] load_x load_y
    if {abs($x - $load_x) + abs($y - $load_y) <= 20000} {
      lappend chained [$inst getName]
    }
  }
  puts "buffer chains: [llength $chained] buffers that drive one buffer within 20 um"
  # remove_buffers with no argument would take every buffer, the clock tree's too
  if {[llength $chained]} {
    remove_buffers {*}$chained
  }
  return [llength $chained]
}

# Reset synchronizer's clears
# With scan_mode high, rst_n is a clocked test input, and its removal check at the synchronizer's two
# clears, which hang on the port's net, missed by 0.036 ns at the fast corner (r03). The flow times
# mode func only, where that check is cut, so a delay cell goes ahead of the two clears. In mode func
# rst_n keeps its budget of one period (set_max_delay), which the cell does not approach.
proc delay_reset_clears {} {
  if {[[ord::get_db_block] findInst rst_dly_sync] ne "NULL"} {
    return 0
  }
  set clears {}
  set first_stage ""
  foreach cell [get_cells -filter "ref_name =~ sg13g2_sdf*" u_reset_sync.*] {
    lappend clears [get_pins -of_objects $cell -filter "lib_pin_name == RESET_B"]
    set first_stage [sta::sta_to_db_inst $cell]
  }
  if {[llength $clears] != 2} {
    utl::error FLW 70 "expected the synchronizer's two clears, found [llength $clears]"
  }
  lassign [$first_stage getLocation] x y
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $clears -buffer_name rst_dly_sync \
    -net_name rst_n_sync_clear -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  return 1
}

# Port buffers
# Sign-off wants a buffer or pad at each port that switches. In r12 67 ports met logic directly:
# outputs driven by their registers, whose nets also feed the next scan cell or the unit's own logic,
# and a few inputs (res_ready, rst_n, scan_mode). Each such port gets an sg13g2_buf_4 of its own at
# its pin; an output's other loads go back to the register's net, so that the port's net holds only
# the buffer and the port. Inputs met by hold repair's delay cells already have a buffer, the clock
# port has its own, and the five result bits tied low never switch.
proc buffer_switching_ports {} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set masters {}
    set driver_master ""
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master getName] eq "sg13g2_antennanp"} continue
      lappend masters [$master getName]
      if {[$iterm isOutputSignal]} {
        set driver_master [$master getName]
      }
    }
    if {[string match sg13g2_tie* $driver_master]} continue
    if {![llength [lsearch -all -inline -not -regexp $masters {^sg13g2_(buf|dlygate)}]]} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    set io [$bterm getIoType]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -buffer_name port_buffer \
      -net_name port_buffer_net -location [list $x $y]
    set port_net [$bterm getNet]
    if {$io eq "OUTPUT"} {
      # the buffer drives the port's net; the other loads return to the buffer's input net
      set buffer ""
      foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set buffer [$iterm getInst]
        }
      }
      set source [[$buffer findITerm A] getNet]
      foreach iterm [$port_net getITerms] {
        if {[$iterm getInst] eq $buffer || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
        $iterm disconnect
        $iterm connect $source
      }
    }
    incr count
  }
  puts "port buffers: $count ports"
  return $count
}

# Clock pins over slew
# Sign-off holds every register's clock pin to 150 ps at the typical corner. In r12 three
# registers of g_despreader[4] read 190.7 ps there: their leaf net runs 590 um from its
# sg13g2_buf_16, and the same pins read 0.228 ns at the slow corner with the flow's extraction, where
# the next pins read 0.161 ns and passed sign-off. The registers whose clock pin is over
# $clock_pin_slew at the slow corner get a buffer of their own, set at the middle of the group on
# each leaf net, and hold repair afterwards covers the delay that it adds. That buffer delays its
# registers against the rest: with the tree built to its sinks' need and sg13g2_buf_4 leaves, 75
# leaf nets were over the global route's limit, and their buffers took the register skew at the
# slow corner from 0.416 to 0.700 ns (run r23, trial B). The tree stage therefore first gives a
# leaf driver below sg13g2_buf_16 one size up where a pin on its net is over the limit, which only
# shortens the leaf's delay a little.
proc clock_pins_over {limit} {
  set groups [dict create]
  foreach pin [get_pins -hier */CLK] {
    if {[get_property $pin slew_max] <= $limit} continue
    set net [get_nets -of_objects $pin]
    dict lappend groups [get_full_name $net] $pin
  }
  return $groups
}

# Leaf drivers one size up, where a clock pin on their net is over the limit, at the tree stage with
# the placement estimate. At global route the same resize left the estimate of global routing's
# parasitics in a state that stopped the next buffer insertion (EST-0104), even after a new route
# (run r23, trial I).
proc upsize_clock_pin_drivers {limit} {
  set upsized 0
  dict for {key pins} [clock_pins_over $limit] {
    set driver ""
    foreach iterm [[sta::sta_to_db_net [get_nets $key]] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} continue
    set master [[$driver getMaster] getName]
    if {![regexp {^sg13g2_buf_(\d+)$} $master -> size] || $size >= 16} continue
    set bigger sg13g2_buf_[expr {$size * 2}]
    replace_cell [get_cells [$driver getName]] $bigger
    puts "clock pins over $limit ns on $key: [llength $pins] registers, driver [$driver getName] from $master to $bigger"
    incr upsized
  }
  puts "clock pin slew: $upsized leaf drivers upsized"
  return $upsized
}

# A buffer of their own for the registers whose clock pin is over the limit
proc repair_clock_pin_slew {limit} {
  set count 0
  dict for {key pins} [clock_pins_over $limit] {
    set x 0
    set y 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    set n [llength $pins]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -buffer_name clock_pin_slew_$count \
      -net_name clock_pin_slew_net_$count \
      -location [list [expr {$x / $n / 1000.0}] [expr {$y / $n / 1000.0}]]
    puts "clock pins over $limit ns on $key: $n registers, buffer clock_pin_slew_$count"
    incr count
  }
  puts "clock pin slew: $count leaf nets buffered"
  return $count
}
set clock_pin_slew 0.15
# The global route's estimate reads those pins at 0.125 ns and the next ones at 0.118 ns (r12's tree,
# r13), so the limit there is lower.
set clock_pin_slew_estimate 0.11

# Setup and hold slack at each corner, in ns
proc report_corner_slack {label} {
  puts "== $label"
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set line $corner
    foreach side {max min} name {setup hold} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      append line [format "  %s WNS %.3f TNS %.3f" $name $worst $total]
    }
    puts $line
  }
}

# Recovery at the slow corner and removal at the fast corner, in ns
proc report_reset_slack {label} {
  set line "== $label: reset"
  foreach corner {slow fast} side {max min} name {recovery removal} {
    set paths [find_timing_paths -path_delay $side -corner $corner -path_group asynchronous -group_path_count 1]
    if {[llength $paths]} {
      append line [format "  %s %s %.3f" $name $corner [get_property [lindex $paths 0] slack]]
    } else {
      append line "  $name $corner none"
    }
  }
  puts $line
}
