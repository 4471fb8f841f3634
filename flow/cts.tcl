# Clock tree: the register tree, the SRAM branch, then setup and hold repair at both corners

source flow/settings.tcl
source scripts/clock_report.tcl
source flow/spares.tcl
source flow/diodes.tcl

load_stage $build_dir/5_place.odb
set block [ord::get_db_block]
set diode_links [macro_diode_links]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.3

# SRAM clock pins off the tree
# The tree builder would put the macros on a macro tree of its own, balanced against the registers
# only roughly. They are taken off the clock net here and get their own early branch below.
set clock_net [[$block findBTerm clk] getNet]
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  foreach pin $sram_clock_pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $clock_net} {
      utl::error FLW 40 "[$inst getName]/$pin is not on the clock port's net"
    }
    $iterm disconnect
    lappend sram_pins $iterm
  }
}
puts "SRAM clock pins taken off the tree: [llength $sram_pins]"

# Band roots
# The macro rows split the core into four logic bands. Without a root of its own for each band, the
# tree builder clustered clock gates and registers from both sides of a macro row under one leaf,
# whose wire then detoured through a gap once routed: register skew grew from 0.86 ns after the tree
# to 1.67 ns after global routing at the slow corner (run r04). Each band's clock sinks (registers
# and clock gates on the port's net) move to a band root buffer placed in that band, so that only
# the four root wires cross a macro row, and the tree builder then builds and balances a subtree
# under each root.
proc band_of {y bands} {
  foreach {name bottom top} $bands {
    if {$y >= $bottom && $y < $top} {
      return $name
    }
  }
  return ""
}

proc macro_rows {} {
  global sram_masters
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    set box [$inst getBBox]
    dict set rows [$box yMin] [$box yMax]
  }
  return [lsort -integer -stride 2 -index 0 $rows]
}

proc add_band_roots {clock_net} {
  global band_root_cell
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set rows [macro_rows]
  if {[llength $rows] != 6} {
    utl::error FLW 41 "expected three macro rows, found [expr {[llength $rows] / 2}]"
  }
  # Band limits: each macro row's sinks (in its side gaps) go to the nearer band.
  lassign $rows b_bottom b_top a_bottom a_top s_bottom s_top
  set b_mid [expr {($b_bottom + $b_top) / 2}]
  set a_mid [expr {($a_bottom + $a_top) / 2}]
  set s_mid [expr {($s_bottom + $s_top) / 2}]
  set bands [list south [$core yMin] $b_mid central $b_mid $a_mid lanes $a_mid $s_mid north $s_mid [expr {[$core yMax] + 1}]]
  set limits [dict create south [list [$core yMin] $b_bottom] central [list $b_top $a_bottom] \
    lanes [list $a_top $s_bottom] north [list $s_top [$core yMax]]]

  # Sinks by band. A clock gate goes with the band that holds most of its registers, since the
  # legalizer may leave it in a macro row's side gap, on the other side of the row's middle.
  set sinks [dict create]
  foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set y [lindex [$inst getLocation] 1]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      set votes [dict create]
      foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal]} {
          dict incr votes [band_of [lindex [[$load getInst] getLocation] 1] $bands]
        }
      }
      set y_band ""
      set most 0
      dict for {name count} $votes {
        if {$count > $most} {
          set most $count
          set y_band $name
        }
      }
      set band $y_band
    } else {
      set band [band_of $y $bands]
    }
    if {$band eq ""} {
      utl::error FLW 42 "clock sink [$inst getName] lies outside the core"
    }
    dict lappend sinks $band $iterm
  }
  set total 0
  foreach band {south central lanes north} {
    if {![dict exists $sinks $band]} {
      utl::error FLW 43 "band $band has no clock sinks"
    }
    set iterms [dict get $sinks $band]
    set x 0.0
    foreach iterm $iterms {
      set x [expr {$x + [lindex [[$iterm getInst] getLocation] 0]}]
    }
    set x [expr {$x / [llength $iterms]}]
    lassign [dict get $limits $band] bottom top
    set y [expr {($bottom + $top) / 2}]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $band_root_cell] clkbuf_band_$band]
    set net [odb::dbNet_create $block clk_band_$band]
    $net setSigType CLOCK
    [$inst findITerm A] connect $clock_net
    [$inst findITerm X] connect $net
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    puts [format "band %-8s %5d clock sinks, root at (%.1f, %.1f) um" $band [llength $iterms] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    incr total [llength $iterms]
  }
  puts "band roots: $total clock sinks in four bands"
}

# Clock gates at their registers
# Global placement pulls a clock gate towards its enable logic, since its output's registers form
# one high-fanout net: gates stood up to 700 um from their registers, across a macro row, and the
# weak gate then drove that wire to its subtree's root (0.4 to 0.7 ns at the slow corner after global
# routing, run r04). Each gate moves to the centroid of its registers; its enable has the cycle.
proc move_clock_gates {} {
  set block [ord::get_db_block]
  set moved 0
  set distance 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set net [[$inst findITerm GCLK] getNet]
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      set x [expr {$x + $sink_x}]
      set y [expr {$y + $sink_y}]
      incr count
    }
    if {!$count} {
      utl::error FLW 44 "clock gate [$inst getName] drives no register"
    }
    lassign [$inst getLocation] old_x old_y
    set x [expr {round($x / $count)}]
    set y [expr {round($y / $count)}]
    set distance [expr {max($distance, hypot($x - $old_x, $y - $old_y) / 1000.0)}]
    $inst setLocation $x $y
    incr moved
  }
  puts [format "clock gates moved to their registers: %d, farthest move %.0f um" $moved $distance]
}

move_clock_gates
detailed_placement
set band_root_cell sg13g2_buf_16
add_band_roots $clock_net
add_supply_connections
detailed_placement

# Register tree
# The signal nets' fanout of 6 holds for their antenna diodes (flow/settings.tcl); the tree builder
# works to the kit's limit of 8, and the signal limit returns after it.
set_max_fanout $clock_fanout_limit [current_design]
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers -root_buf $cts_root_buffer -tree_buf $cts_tree_buffer \
  -sink_clustering_buffer $cts_leaf_buffer -repair_clock_nets -dont_use_dummy_load
set_max_fanout $repair_max_fanout [current_design]
clock_buffer_census "after the tree builder"
keep_spares
detailed_placement

# Clock nets over the fanout limit
# The kit's fanout limit of 8 holds on clock nets, and the tree builder can leave a root above it:
# the BIST's gated clock reached its 64 registers through 16 leaf buffers on one root buffer, where
# the short wires gave no reason for a level between them (run r09, fanout 16 at sign-off). Such a
# net's loads are split, west to east, under as few new buffers as keep each net within the limit.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads {}
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      } elseif {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {[llength $loads] <= $limit || $driver eq ""} continue
    set groups [expr {int(ceil([llength $loads] / double($limit)))}]
    if {$groups > $limit} {
      utl::error FLW 40 "[$net getName] has [llength $loads] loads, more than one level of buffers can split"
    }
    set placed {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      lappend placed [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set placed [lsort -integer -index 0 $placed]
    set size [expr {int(ceil([llength $placed] / double($groups)))}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $placed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      if {![llength $members]} continue
      set sum_x 0.0
      set sum_y 0.0
      set pins {}
      foreach member $members {
        lassign $member x y pin
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend pins [get_pins $pin]
      }
      set name clksplit_${added}
      set made [insert_buffer -buffer_cell $::cts_tree_buffer -load_pins $pins -buffer_name $name -net_name ${name}_net \
        -location [list [expr {$sum_x / [llength $members] / 1000.0}] [expr {$sum_y / [llength $members] / 1000.0}]]]
      set inst [sta::sta_to_db_inst $made]
      [[$inst findITerm X] getNet] setSigType CLOCK
      incr added
    }
    puts "clock fanout: [$net getName] had [llength $loads] loads, split under $groups buffers"
  }
  return $added
}
if {[split_clock_fanout $clock_fanout_limit]} {
  add_supply_connections
  detailed_placement
}
clock_buffer_census "after the fanout split"
estimate_parasitics -placement
set register_arrival [mean_register_arrival]
puts [format "register tree: mean arrival %.3f ns" $register_arrival]

# SRAM branch
# A hand-built branch of three levels: a root buffer at the clock pin that taps the port's net ahead
# of the register tree, a buffer for each macro row, and a buffer at each macro's clock pins. The
# tree builder could not be asked for it, since it balances macros against registers itself.
proc add_clock_buffer {name master input_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block clk_sram_[string range $name 12 end]]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus PLACED
  return $output
}

set clock_pin_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set root_x [expr {[$clock_pin_box xMin] / 1000.0}]
set root_y [expr {[$clock_pin_box yMax] / 1000.0 + 30.0}]
set root_net [add_clock_buffer clkbuf_sram_root sg13g2_buf_16 $clock_net $root_x $root_y]

set rows {}
foreach iterm $sram_pins {
  set inst [$iterm getInst]
  if {[$iterm getMTerm] ne [[$inst getMaster] findMTerm A_CLK]} continue
  set box [$iterm getBBox]
  dict lappend rows [expr {[$box yMin] / 1000}] [list $inst [expr {[$box xMin] / 1000.0}]]
}
set row_index 0
dict for {row_y macros} $rows {
  set xs {}
  foreach macro $macros {
    lappend xs [lindex $macro 1]
  }
  set row_net [add_clock_buffer clkbuf_sram_row$row_index sg13g2_buf_8 $root_net \
    [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $row_y]
  incr row_index
  foreach macro $macros {
    lassign $macro inst x
    set name [lindex [split [$inst getName] .] 0]
    set macro_net [add_clock_buffer clkbuf_sram_$name sg13g2_buf_4 $row_net $x $row_y]
    foreach pin $sram_clock_pins {
      [$inst findITerm $pin] connect $macro_net
    }
  }
}
add_supply_connections
detailed_placement
estimate_parasitics -placement
set sram_arrival [sram_clock_arrival]
puts [format "SRAM branch: arrival %.3f ns, lead %.3f ns" $sram_arrival [expr {$register_arrival - $sram_arrival}]]

# Trim the lead
# Where the branch comes out earlier than planned, delay cells go in ahead of its root buffer.
set trims 0
while {$register_arrival - $sram_arrival > $sram_clock_lead + 0.1 && $trims < 12} {
  incr trims
  insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins clkbuf_sram_root/A] \
    -buffer_name clkdly_sram_$trims -net_name clk_sram_trim -location [list $root_x [expr {$root_y - 10.0}]]
  detailed_placement
  estimate_parasitics -placement
  set sram_arrival [sram_clock_arrival]
  puts [format "SRAM branch, %d delay cells: arrival %.3f ns, lead %.3f ns" $trims $sram_arrival \
    [expr {$register_arrival - $sram_arrival}]]
}

# Port budgets after the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
clock_report "after the tree"
report_corner_slack "after the tree, before repair"

# Leaf drivers over the clock-pin slew limit
# With sg13g2_buf_8 leaves, 11 to 13 leaf nets were over the global route's limit (run r23), and a
# buffer of their own took the skew at the slow corner up by 0.1 ns. Their drivers go one size up
# here, against the limit of the global route's estimate less 0.01 ns, since the placement estimate
# reads a few ps lower.
if {[upsize_clock_pin_drivers [expr {$clock_pin_slew_estimate - 0.01}]]} {
  detailed_placement
  estimate_parasitics -placement
}

# Setup, then hold at both corners
# Setup is repaired with a margin of 0.6 ns, because routed wires take about that much more: after
# the tree of the frozen RTL met by 0.06 ns, global routing read -1.78 ns, on long nets that
# placement had buffered with its smallest buffer (a sg13g2_buf_1 into 190 fF).
set cts_setup_margin 0.6
set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100 -skip_last_gasp -match_cell_footprint
if {[remove_buffer_chains]} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100 -skip_last_gasp -match_cell_footprint \
    -skip_buffering
}
detailed_placement
estimate_parasitics -placement
set hold_start [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin -match_cell_footprint
set hold_cells [expr {[llength [$block getInsts]] - $hold_start}]
puts "hold repair: $hold_cells cells added"
follow_macro_diodes $diode_links "after repair at the tree"
add_macro_diodes sram_diode 0
detailed_placement
optimize_mirroring
check_placement -verbose
lock_macro_diodes
check_macro_diodes "after repair at the tree" 0 0

add_supply_connections
check_supplies
check_constraints

clock_report "after repair"
clock_buffer_census "after repair"
puts "delay cells: [llength [get_cells -quiet -filter {ref_name =~ sg13g2_dlygate*}]]"
report_corner_slack "after repair"
report_design_area
save_stage 6_cts
