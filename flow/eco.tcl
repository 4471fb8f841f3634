# ECO on the routed database: slew, capacitance, setup and hold repaired against extracted wires
#
# One round: extract in a session of its own; inside an incremental global route, put a delay cell
# ahead of the reset synchronizer's clears, a buffer at each port that meets logic, buffer clock pins
# over slew, and repair slew, capacitance, setup and hold; legalize with the untouched cells locked,
# destroy the wires of the nets whose pins changed, route those nets globally and in detail, repair
# antennas, save, and extract again.

source flow/settings.tcl
source flow/bands.tcl
source flow/diodes.tcl
source scripts/clock_report.tcl

set ::clock_tree_built 1
# Margins of the trim, in percent of the limits and in ns
set eco_slew_margin 5
set eco_setup_margin 0.05
set eco_hold_margin 0.02
load_stage $build_dir/7_route.odb
set_thread_count $route_threads
set block [ord::get_db_block]

# The trim holds the views' own limits only. The flow's tighter slew (0.75 ns) and fanout (6)
# limits serve repair before routing. Here the timer counts the antenna diodes as loads, which
# sign-off does not, and on the first trial of the trim (run r18) fanout repair moved the loads of
# 24 such nets onto new buffers beside their drivers and left the diodes on the old nets: net4284
# then ran 760 um to ANTENNA_76 alone, and its new sg13g2_buf_2 drove the loads 760 um away at
# 1.18 ns. Slew repair against the flow's 0.75 ns did the same on pins that sign-off passes. The
# two settings below lift the flow's limits; the views' fanout limit of 8 stays, so the nets over
# it only by their diodes are kept from repair (hold_diode_nets).
set_max_fanout 1000 [current_design]
set_max_transition 10 [current_design]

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

# SRAM pins
# The SRAM views hold every data output to 64 fF, and every input but the clocks to 0.595 ns of
# slew at the slow corner, 0.476 at the typical and 0.38 at the fast. repair_design leaves a net
# that a macro drives as it is: on r16's routed database u_win1's A_DOUT[44] stayed at 65.7 fF
# through the first trial of this ECO (run r18), though the timer reported it. Its slew repair put
# an sg13g2_buf_2 710 um from u_grid's A_BIST_WEN, which went from 0.669 to 0.72 ns. So an output
# over $macro_output_limit fF at the slow corner gets a buffer at its pin that takes all the loads,
# and each group of a macro's inputs on one net over $macro_input_slew ns (the worst corner's slew)
# a buffer of its own; both go just outside the halo at the pins, so that the long wire ends on a
# buffer and the macro sees only the stub. The fast corner binds the inputs: its limit is 0.64
# times the slow one's and its slews were 0.70 times as large, so 0.50 ns at the slow corner
# leaves about 0.35 ns at the fast.
set macro_output_limit 58
set macro_input_slew 0.50
proc repair_macro_outputs {limit} {
  global macro_halo
  set scene [sta::find_scene slow]
  set count 0
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set cap [expr {[$net capacitance $scene max] * 1e15}]
    if {$cap <= $limit} continue
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {![llength $loads]} continue
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      utl::error FLW 82 "no shape for [get_full_name $pin]"
    }
    # Just outside the halo, on the side of the pin
    set box [[$iterm getInst] getBBox]
    set margin [expr {round(($macro_halo + 2) * 1000)}]
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set y [expr {[$box yMin] - $margin}]
    } else {
      set y [expr {[$box yMax] + $margin}]
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -buffer_name macro_out_$count \
      -net_name macro_out_net_$count -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    puts "SRAM output [get_full_name $pin]: [format %.1f $cap] fF, buffer macro_out_$count"
    incr count
  }
  puts "SRAM outputs over $limit fF: $count buffered"
  return $count
}

proc repair_macro_inputs {limit} {
  global macro_halo sram_clock_pins
  set groups [dict create]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in $sram_clock_pins} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    if {[get_property $pin slew_max] <= $limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend groups [list [get_full_name $net] [[$iterm getInst] getName]] $pin
  }
  set count 0
  dict for {key pins} $groups {
    set x 0
    set y 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok px py
      if {!$ok} {
        utl::error FLW 83 "no shape for [get_full_name $pin]"
      }
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    set n [llength $pins]
    set x [expr {$x / $n}]
    set y [expr {$y / $n}]
    set box [[[sta::sta_to_db_pin [lindex $pins 0]] getInst] getBBox]
    set margin [expr {round(($macro_halo + 2) * 1000)}]
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set y [expr {[$box yMin] - $margin}]
    } else {
      set y [expr {[$box yMax] + $margin}]
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -buffer_name macro_in_$count \
      -net_name macro_in_net_$count -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    puts "SRAM inputs on [lindex $key 0] at [lindex $key 1]: $n pins, buffer macro_in_$count"
    incr count
  }
  puts "SRAM input groups over $limit ns: $count buffered"
  return $count
}

# Nets over the fanout limit only by their antenna diodes
# The timer counts an antenna diode as a load, and sign-off does not. In the second trial (run r18)
# repair_design still met 9 such nets over the views' fanout limit of 8, which set_max_fanout does
# not lift. Nets whose loads other than diodes are within the limit are kept from repair while it
# runs.
# Clock pins over slew on the routed database, in groups by place
# Run r24 failed sign-off's clock slew: five registers of u_code_gen.chips on the gated clock
# u_code_gen.clk_state read 225 ps at the typical corner (at most 150). Their registers stand from
# x = 568 to 1,395 um along one row band, and the tree builder gave all five one leaf. The global
# route's clock-pin repair and then this ECO each put one sg13g2_buf_4 at the middle of the group,
# so the last buffer still drove 830 um of wire. Here the pins over the limit on a net are split,
# in order of x, into groups whose extent stays within $span um each way; each group gets a buffer
# of its own at its centre, and the net's driver, where it is a buffer below sg13g2_buf_16, goes one
# size up to drive the new buffers' inputs. Hold repair afterwards covers the delay that they add.
proc repair_clock_pin_slew_by_place {limit span} {
  set count 0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  dict for {key pins} [clock_pins_over $limit] {
    set items {}
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] px py
      lappend items [list $px $py $pin]
    }
    set groups {}
    set group {}
    foreach item [lsort -integer -index 0 $items] {
      lassign $item px py
      if {[llength $group] > 0} {
        set xs [concat [lmap g $group {lindex $g 0}] $px]
        set ys [concat [lmap g $group {lindex $g 1}] $py]
        if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $span * $dbu
            || [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $span * $dbu} {
          lappend groups $group
          set group {}
        }
      }
      lappend group $item
    }
    lappend groups $group
    set driver ""
    foreach iterm [[sta::sta_to_db_net [get_nets $key]] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne ""} {
      set master [[$driver getMaster] getName]
      if {[regexp {^sg13g2_buf_(\d+)$} $master -> size] && $size < 16} {
        set bigger sg13g2_buf_[expr {$size * 2}]
        replace_cell [get_cells [$driver getName]] $bigger
        puts "clock pins over $limit ns on $key: driver [$driver getName] from $master to $bigger"
      }
    }
    foreach group $groups {
      set n [llength $group]
      set x [expr {[tcl::mathop::+ {*}[lmap g $group {lindex $g 0}]] / $n}]
      set y [expr {[tcl::mathop::+ {*}[lmap g $group {lindex $g 1}]] / $n}]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap g $group {lindex $g 2}] \
        -buffer_name eco_clock_pin_$count -net_name eco_clock_pin_net_$count \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      puts "clock pins over $limit ns on $key: $n registers at x [expr {$x / $dbu}] um, buffer eco_clock_pin_$count"
      incr count
    }
  }
  puts "clock pin slew: $count buffers by place"
  return $count
}
# Extent of a group of clock pins behind one buffer, in um each way: in r22's tree (r12) the
# registers 590 um from their leaf buffer read 190.7 ps; leaves built within 100 um meet the limit.
set clock_pin_group_span 100

# Units in their bands
# The floorplan check holds at least 95% of each unit's registers and clock gates to the unit's band.
# On r37's routed database u_part0 had 31 of 33 there: a capture register that legalization had put
# one row above the lanes band, in the small SRAM row's gap, and the capture clock gate, which the tree
# stage moved next to it. For each unit under the share, every such cell outside its band goes
# $band_return_rows rows inside it at the same x, and is checked there after legalization.
set band_return_rows 3
proc band_strays {} {
  global unit_bands
  set boxes [band_boxes]
  set units {}
  dict for {path module} [read_units] {
    if {[dict exists $unit_bands $module]} {
      dict set units $path $module
    }
  }
  array set total {}
  array set outside {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} continue
    set name [string map {\\ {}} [$inst getName]]
    set path [lindex [split $name .] 0]
    if {[regexp {^g_\w+\[\d+\]$} $path]} {
      set path [join [lrange [split $name .] 0 1] .]
    }
    if {![dict exists $units $path]} continue
    set register [string range $name [expr {[string length $path] + 1}] end]
    regsub -all {\[\d+\]} [lindex [split $register \$] 0] {} register
    set band [register_band [dict get $units $path] $register]
    if {$band eq ""} continue
    incr total($path)
    lassign [dict get $boxes $band] x0 y0 x1 y1
    set bbox [$inst getBBox]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    if {$y < $y0 || $y > $y1} {
      lappend outside($path) [list $inst $y0 $y1]
    }
  }
  set strays {}
  foreach path [array names outside] {
    set inside [expr {$total($path) - [llength $outside($path)]}]
    if {$inside < 0.95 * $total($path)} {
      lappend strays {*}$outside($path)
    }
  }
  return $strays
}

proc return_band_strays {strays {rows ""}} {
  global band_return_rows
  if {$rows eq ""} {
    set rows $band_return_rows
  }
  set row_height [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set row_height [$row_height getHeight]
  foreach stray $strays {
    lassign $stray inst y0 y1
    lassign [$inst getLocation] x y
    if {$y > $y1} {
      set y [expr {$y1 - ($rows + 1) * $row_height}]
    } else {
      set y [expr {$y0 + $rows * $row_height}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts "band: [$inst getName] moved $rows rows into its band"
  }
}

# The strays that legalization took out of their band again
proc strays_out {strays} {
  set out {}
  foreach stray $strays {
    lassign $stray inst y0 y1
    set bbox [$inst getBBox]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    if {$y < $y0 || $y > $y1} {
      lappend out $stray
    }
  }
  return $out
}

proc check_band_strays {strays} {
  foreach stray $strays {
    lassign $stray inst y0 y1
    set bbox [$inst getBBox]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    if {$y < $y0 || $y > $y1} {
      utl::error FLW 122 "[$inst getName] left its band again in legalization"
    }
  }
}

proc hold_diode_nets {limit} {
  global antenna_diode
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} continue
    set loads 0
    set diodes 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      if {[[[$iterm getInst] getMaster] getName] eq $antenna_diode} {
        incr diodes
      }
    }
    if {$diodes && $loads > $limit && $loads - $diodes <= $limit} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  puts "nets over $limit loads only by their diodes: [llength $held], kept from repair"
  return $held
}
proc release_diode_nets {held} {
  foreach net $held {
    $net setDoNotTouch 0
  }
}

extracted_timing "routed, extracted, before the ECO" $build_dir/7_route.spef

# Port budgets on the extracted clock tree
# The port delays count from the register nearest the mean clock arrival, which at_mean_arrival
# picks when the constraints are read. Read ahead of the extracted wires, they picked
# u_aligner.oldest[10], 24 ps later at the fast corner than the register that sign-off picks, and the
# ECO read +0.030 ns of hold from bist_en where sign-off read +0.006 (run r26), out of reach of the
# hold margin. So they are read again here, and the ECO's own limits set again after them.
read_constraints
set_max_fanout 1000 [current_design]
set_max_transition 10 [current_design]
report_corner_slack "routed, extracted, port budgets on the extracted tree"

# Repair
set before [snapshot]
set nets_before [net_snapshot]

# The ECO trims: it takes only what the extracted wires still miss, with margins that cover the
# difference between this extraction and sign-off's. The ECOs of r10 to r13 also removed buffer
# chains and repaired with the global route's margins (15% of slew and capacitance, 0.1 ns of setup,
# 0.05 ns of hold); they changed 750 to 940 cells and destroyed the wires of 900 to 2,800 nets, and
# their detailed routes stalled at 1,600 to 2,200 violations around window row B's pins. On the
# routed database of the trial of a9060b6 (run r16) this extraction read the same worst setup
# slack as sign-off (-0.081 ns), so small margins suffice.
# Antennas on the routed wires get their diodes ahead of the ECO's detailed route, so that one route
# serves both; the first whole sign-off run (r03) had 23 nets over the ratio after the repair at
# global routing alone.
repair_antennas $antenna_diode -ratio_margin 20 -diode_only
global_route -start_incremental

set diode_links [macro_diode_links]

# Reset clears, port buffers and clock pins, where the routed stage lacks them
delay_reset_clears
buffer_switching_ports
repair_clock_pin_slew_by_place $clock_pin_slew $clock_pin_group_span

repair_macro_outputs $macro_output_limit
repair_macro_inputs $macro_input_slew
set held [hold_diode_nets 8]
repair_design -match_cell_footprint -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
release_diode_nets $held
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_last_gasp -match_cell_footprint \
  -max_passes 5
repair_timing -hold -hold_margin $eco_hold_margin -match_cell_footprint
# Each SRAM diode back on its pin's or gate's net, such as an SRAM pin group's new net behind its
# buffer, and a new diode where a pin or gate has none
follow_macro_diodes $diode_links "after the ECO's repair"
add_macro_diodes sram_diode_eco

set strays [band_strays]
return_band_strays $strays
set moved [lmap stray $strays {lindex $stray 0}]

# Legalize: cells that kept their master stay where they are
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] \
      && [$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
# A stray that legalization takes out of its band again goes twice as deep and is legalized again, up
# to three times: in the trial of ba79126 (run r43) u_part0's capture clock gate, returned three rows
# into the lanes band under u_part0, came back out, as the rows there also hold the SRAM diodes.
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  set out [strays_out $strays]
  if {![llength $out]} break
  return_band_strays $out [expr {$band_return_rows << $attempt}]
  detailed_placement
}
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
check_band_strays $strays
check_macro_diodes "ECO" 0
lock_macro_diodes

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
