# ECO on the routed database: slew, capacitance, setup and hold repaired against extracted wires
#
# One round: extract in a session of its own; inside an incremental global route, put a delay cell
# ahead of the reset synchronizer's clears, a buffer at each port that meets logic, move the clock of
# the aligner's settings up its delay chain, buffer clock pins over slew, and repair slew,
# capacitance, setup and hold; legalize with the untouched cells locked, destroy the wires of the
# nets whose pins changed, route those nets globally and in detail, repair antennas, save, and
# extract again.

source flow/settings.tcl
source scripts/clock_report.tcl

set ::clock_tree_built 1
load_stage $build_dir/7_route.odb
set_thread_count $route_threads
set block [ord::get_db_block]

# Extraction drops the detailed route's patches from the database in memory, and a detailed route
# after it then met about 486,000 minimum-area and other violations, and non-orthogonal wires at
# the SRAMs' pins (DRT-1010), where patches sit. So the routed database is extracted in a session of
# its own (ECO_STEP=extract), and the repair session reads that SPEF; it extracts again only after
# saving its database.
define_process_corner -ext_model_index 0 X
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "extract"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/7_route.spef
  exit
}
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
# No layer adjustment here. On a routed database the global router counts every routed wire as an
# obstruction and then takes the adjustment off what is left, so the rerouted nets met a fraction
# of the free tracks: the incremental route of r10 and r12 disabled the clock nets' non-default
# rules (GRT-0273) and did not end in 47 minutes. The routed wires already show what is used.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer 0
}

proc extracted_timing {label spef} {
  read_extracted $spef
  report_corner_slack $label
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Each cell's master, place, orientation and the nets on its pins
proc snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $cells
}

# Each signal net's pins, with the master, place and orientation of their cells
proc net_snapshot {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

extracted_timing "routed, extracted, before the ECO" $build_dir/7_route.spef

# Repair
set before [snapshot]
set nets_before [net_snapshot]

# Buffer chains that the repair at global route left. They go before any routing in this session,
# because removing a buffer once the global router holds the design stopped OpenROAD (in
# grt::GlobalRouter::removeNet). Hold repair below puts back whatever delay hold needs.
remove_buffer_chains

# Antennas on the routed wires get their diodes ahead of the ECO's detailed route, so that one route
# serves both; the first whole sign-off run (r03) had 23 nets over the ratio after the repair at
# global routing alone.
repair_antennas $antenna_diode -ratio_margin 20 -diode_only
global_route -start_incremental

# The reset synchronizer's clears
# With scan_mode high, rst_n is a clocked test input, and its removal check at the synchronizer's two
# clears, which hang on the port's net, missed by 0.036 ns at the fast corner (r03). The flow times
# mode func only, where that check is cut, so a delay cell goes ahead of the two clears. In mode func
# rst_n keeps its budget of one period (set_max_delay), which the cell does not approach.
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

# Port buffers
# Sign-off wants a buffer or pad at each port that switches. In r12 67 ports met logic directly:
# outputs driven by their registers, whose nets also feed the next scan cell or the unit's own logic,
# and a few inputs (res_ready, rst_n, scan_mode). Each such port gets an sg13g2_buf_4 of its own at
# its pin; an output's other loads go back to the register's net, so that the port's net holds only
# the buffer and the port. Inputs met by hold repair's delay cells already have a buffer, the clock
# port has its own, and the three result bits tied low never switch.
proc buffer_ports_by_hand {} {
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
    set before_insts [llength [$block getInsts]]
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
buffer_ports_by_hand

# Launch clock of the aligner's settings
# The aligner's settings registers (shift, code seeds) sit behind the clock gate
# u_aligner.u_gate_settings, which the tree builder puts behind a chain of delay buffers to match the
# other branches. In r12 that made the shift register's clock 0.49 ns later than the clock of the
# flags that its barrel shifter loads (u_aligner.used), on the worst paths of the design (-3.075 ns
# at the slow corner, routed). The settings registers are loaded once per estimate: paths into them
# kept +3.785 ns at the slow corner on the same database, and paths among themselves do not see the
# change. The gate's clock input therefore moves up its delay-buffer chain, by at most
# $settings_clock_advance at the slow corner; hold repair below takes care of paths from these
# registers into other domains, which get that much less hold time.
proc advance_gate_clock {gate_pin_name advance} {
  set gate_pin [get_pins $gate_pin_name]
  set arrival [get_property $gate_pin arrival_max_rise]
  set net [get_nets -of_objects $gate_pin]
  set target $net
  while 1 {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    if {![string match delaybuf_* [get_full_name $cell]]} break
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set up [get_nets -of_objects $input]
    if {$arrival - [get_property $input arrival_max_rise] > $advance} break
    set net $up
    set target $up
  }
  if {[get_full_name $target] eq [get_full_name [get_nets -of_objects $gate_pin]]} {
    puts "clock advance: $gate_pin_name stays on its net"
    return 0
  }
  set gain [expr {$arrival - [get_property [lindex [get_pins -of_objects $target -filter "direction == output"] 0] arrival_max_rise]}]
  disconnect_pin [get_full_name [get_nets -of_objects $gate_pin]] $gate_pin
  connect_pin [get_full_name $target] $gate_pin
  puts [format "clock advance: %s moved to %s, %.3f ns earlier at the slow corner" $gate_pin_name [get_full_name $target] $gain]
  return 1
}
set settings_clock_advance 0.6
advance_gate_clock u_aligner.u_gate_settings.u_cell/CLK $settings_clock_advance

# Clock pins over slew
# Sign-off holds every register's clock pin to 150 ps at the typical corner. In r12 three
# registers of g_despreader[4] read 190.7 ps there: their leaf net runs 590 um from its
# sg13g2_buf_16, and the same pins read 0.228 ns at the slow corner with the flow's extraction, where
# the next pins read 0.161 ns and passed sign-off. The registers whose clock pin is over
# $clock_pin_slew at the slow corner get a buffer of their own, set at the middle of the group on
# each leaf net; hold repair below covers the delay that it adds.
proc repair_clock_pin_slew {limit} {
  set groups [dict create]
  set group_net [dict create]
  foreach pin [get_pins -hier */CLK] {
    if {[get_property $pin slew_max] <= $limit} continue
    set net [get_nets -of_objects $pin]
    set key [get_full_name $net]
    dict lappend groups $key $pin
    dict set group_net $key $net
  }
  set count 0
  dict for {key pins} $groups {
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
repair_clock_pin_slew $clock_pin_slew

repair_design -match_cell_footprint -slew_margin 15 -cap_margin 15
# The margins cover the sign-off extraction, whose slow and fast corners take the nominal rules'
# capacitance times 1.12 and 0.88.
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_last_gasp -match_cell_footprint -max_passes 5
repair_timing -hold -hold_margin 0.05 -match_cell_footprint

# Legalize: cells that kept their master stay where they are
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] \
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed or moved lose their wires, so that they are routed afresh. That takes in
# the nets of removed buffers, whose wires the resizer merges. A net counts as changed when its pins,
# or the master, place or orientation of a cell on it, differ from before the repair; in r12 every
# net on a changed cell lost its wires (2,766 nets, the clock and reset nets of resized registers
# among them), and the incremental global route then did not end.
set after [snapshot]
set nets_after [net_snapshot]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  incr changed
}
set removed 0
dict for {name cell} $before {
  if {![dict exists $after $name]} {
    incr removed
  }
}
set touched [dict create]
dict for {name pins} $nets_after {
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} continue
  dict set touched $name [$block findNet $name]
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: $changed cells new, resized, moved or reconnected, $removed removed; wires of $destroyed nets destroyed"
global_route -end_incremental -allow_congestion -congestion_iterations 5 -congestion_report_file $build_dir/logs/7_2_congestion.rpt -verbose
add_supply_connections
check_supplies

# Detailed route of the changed nets
detailed_route -output_drc $build_dir/logs/7_2_eco_drc.rpt -droute_end_iter 64 -verbose 1
antenna_rounds $build_dir/logs/7_2_eco_drc.rpt
check_constraints

save_stage 7_2_eco
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_2_eco.spef
extracted_timing "routed, extracted, after the ECO" $build_dir/7_2_eco.spef
clock_report "after the ECO"
