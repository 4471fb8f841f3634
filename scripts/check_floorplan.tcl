# Holds the floorplan, the placed design and the flow's settings to the floorplan and scan targets.
# Databases: CFE_FLOORPLAN_DB and CFE_PLACED_DB, by default the build's floorplan and global placement.

source flow/settings.tcl

set floorplan_db build/cfe/2_floorplan.odb
set placed_db build/cfe/5_1_global_place.odb
if {[info exists ::env(CFE_FLOORPLAN_DB)]} {
  set floorplan_db $::env(CFE_FLOORPLAN_DB)
}
if {[info exists ::env(CFE_PLACED_DB)]} {
  set placed_db $::env(CFE_PLACED_DB)
}

set failures 0
proc judge {ok what} {
  global failures
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr failures
  }
}

set dbu 1000
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc block_utilization {block} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
}

# Flow settings
judge [expr {$target_utilization == 0.53}] "target utilization setting is 53% ($target_utilization)"
judge [expr {$macro_halo >= 20.0 && $macro_halo <= 40.0}] "macro halo setting $macro_halo um is within 20 to 40 um"
judge [expr {$min_signal_layer eq "Metal2" && $max_signal_layer eq "Metal5"}] \
  "signal routing layers $min_signal_layer to $max_signal_layer stay within Metal1 to Metal5"
judge [expr {$scan_chains == 8}] "scan chain setting is eight ($scan_chains)"

# Floorplan
foreach file [list $floorplan_db $placed_db] {
  if {![file readable $file]} {
    utl::error FLW 40 "cannot read $file"
  }
}
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set block [[$floorplan getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set utilization [block_utilization $block]
judge [expr {abs($utilization - 53.0) <= 2.0}] [format "utilization at floorplan %.1f%% is 53%% +-2" $utilization]
set die [$block getDieArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
judge [expr {abs($ratio - 1.3) <= 0.01}] [format "outline %.1f x %.1f um is 1.3:1 with the long edge north (%.3f)" \
  [um [$die dx]] [um [$die dy]] $ratio]

# Placed design
read_db $placed_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Macros: orientation, role and pin side
# The SRAMs' signal pins lie on their south edge, so R0 faces them south and MX north.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
judge [expr {[llength $macros] == 7}] "seven SRAM macros ([llength $macros])"
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] \
    && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  judge $inside "$name lies inside the core"
  judge [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] "$name is fixed"
  judge [expr {$orient in {R0 MX}}] "$name orientation $orient is R0 or MX"
  set pin_y {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set shape [$iterm getBBox]
    lappend pin_y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  }
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  set south [expr {[tcl::mathfunc::max {*}$pin_y] < $middle}]
  set north [expr {[tcl::mathfunc::min {*}$pin_y] > $middle}]
  if {[string match *win2* $name] || [string match *win3* $name]} {
    judge [expr {$orient eq "MX" && $north}] "$name (window row B) has its pins facing north"
  } else {
    judge [expr {$orient eq "R0" && $south}] "$name has its pins facing south"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
      && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      judge 0 "$name overlaps [$other getName]"
    }
  }
}

# Keep-outs: no row and no standard cell within 20 um of a macro
set keepout [expr {round(20.0 * [$tech getDbUnitsPerMicron])}]
set intruders 0
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  incr cells
  set box [$inst getBBox]
  foreach macro $macros {
    set halo [$macro getBBox]
    if {[$box xMin] < [$halo xMax] + $keepout && [$halo xMin] - $keepout < [$box xMax] \
      && [$box yMin] < [$halo yMax] + $keepout && [$halo yMin] - $keepout < [$box yMax]} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$inst getName] lies within 20 um of [$macro getName]"
      }
    }
  }
}
judge [expr {$intruders == 0}] "no standard cell within 20 um of a macro ($intruders of $cells)"
set rows_inside 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set halo [$macro getBBox]
    if {[$box xMin] < [$halo xMax] + $keepout && [$halo xMin] - $keepout < [$box xMax] \
      && [$box yMin] < [$halo yMax] + $keepout && [$halo yMin] - $keepout < [$box yMax]} {
      incr rows_inside
    }
  }
}
judge [expr {$rows_inside == 0}] "no placement row within 20 um of a macro ($rows_inside)"

# Pins
proc pin_center {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]]
}
proc bus_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set full [$bterm getName]
    if {$full eq $name} {
      lappend bits [list 0 $full]
    } elseif {[regexp {^(\w+)\[(\d+)\]$} $full -> base index] && $base eq $name} {
      lappend bits [list $index $full]
    }
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}
set north_order {}
foreach name {smp_data smp_valid smp_ready cmd_data cmd_last cmd_valid cmd_ready res_data res_valid res_ready} {
  set bits [bus_bits $name]
  judge [expr {[llength $bits] > 0}] "north port $name exists"
  set north_order [concat $north_order $bits]
}
set previous -1
set in_order 1
set on_edge 1
set pin_layers {}
foreach pin $north_order {
  lassign [pin_center $pin] x y layer
  lappend pin_layers $layer
  if {$x <= $previous} {
    set in_order 0
    puts "  $pin is not east of the pin before it"
  }
  if {$y < [$die yMax] - [$die dy] / 100} {
    set on_edge 0
    puts "  $pin is not on the north edge"
  }
  set previous $x
}
judge $on_edge "[llength $north_order] stream pins on the north edge"
judge $in_order "north pins run smp_, cmd_, res_ from west to east, least significant bit first"

set south_names {clk rst_n scan_mode scan_en bist_en bist_sel bist_addr bist_data bist_men bist_wen bist_ren bist_fail}
set south_pins {}
foreach name $south_names {
  set bits [bus_bits $name]
  judge [expr {[llength $bits] > 0}] "south port $name exists"
  set south_pins [concat $south_pins $bits]
}
set scan_ports {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend scan_ports scan_in_$chain scan_out_$chain
}
set south_pins [concat $south_pins $scan_ports]
set on_edge 1
foreach pin $south_pins {
  lassign [pin_center $pin] x y layer
  if {$y eq ""} continue
  lappend pin_layers $layer
  if {$y > [$die yMin] + [$die dy] / 100} {
    set on_edge 0
    puts "  $pin is not on the south edge"
  }
}
judge $on_edge "clock, reset, test and BIST pins on the south edge"
lassign [pin_center clk] clock_x
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
judge [expr {abs($clock_x - $middle) <= [$die dx] / 50}] [format "clk at %.1f um is in the middle of the south edge" [um $clock_x]]
set high {}
foreach layer [lsort -unique $pin_layers] {
  if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
    lappend high $layer
  }
}
judge [expr {![llength $high]}] "signal pins on Metal1 to Metal5 ([lsort -unique $pin_layers])"
judge [expr {[$block getMaxRoutingLayer] <= [[$tech findLayer Metal5] getRoutingLevel]}] \
  "the database's signal routing stops at Metal5"

# Supplies
set supply_layers {}
set pin_layers {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  judge [expr {$net ne "NULL" && [$net isSpecial]}] "supply net $name exists"
  if {$net eq "NULL"} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      lappend supply_layers [[$box getTechLayer] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
set pin_layers [lsort -unique $pin_layers]
set stray {}
foreach layer $supply_layers {
  if {$layer ni {Metal1 Metal5 TopMetal1 TopMetal2}} {
    lappend stray $layer
  }
}
judge [expr {"TopMetal1" in $supply_layers && "TopMetal2" in $supply_layers && ![llength $stray]}] \
  "supply grid on TopMetal1 and TopMetal2, with Metal1 rails and Metal5 SRAM straps ($supply_layers)"
judge [expr {$pin_layers eq "TopMetal2"}] "supply pins on TopMetal2 ($pin_layers)"

# Scan chains: eight, balanced, every scan flop once, and no spare flop in any
set scan_flops 0
set spare_flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} {
    lappend spare_flops [$inst getName]
  } else {
    incr scan_flops
  }
}
set chained {}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set order {}
  set bterm [$block findBTerm scan_out_$chain]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      lappend order [$driver getName]
      set net [[$driver findITerm SCD] getNet]
    } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_dly* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  set starts [expr {$net ne "NULL" && [llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "scan_in_$chain"}]
  judge $starts "chain $chain runs from scan_in_$chain to scan_out_$chain ([llength $order] flops)"
  lappend lengths [llength $order]
  set chained [concat $chained $order]
}
set unique [llength [lsort -unique $chained]]
set chained_spares 0
foreach name $chained {
  if {$name in $spare_flops} {
    incr chained_spares
  }
}
judge [expr {$chained_spares == 0}] "no spare flop in a chain ($chained_spares of [llength $spare_flops])"
judge [expr {$unique == [llength $chained] && $unique == $scan_flops}] \
  "every scan flop is in exactly one chain ($unique in chains, $scan_flops scan flops)"
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
judge [expr {$longest - $shortest <= 1 + $longest / 20}] "chains are balanced ($shortest to $longest)"

# Clock gates: all of synthesis's gates remain, each with its test enable on scan_en
set synthesized 0
set netlist [open build/cfe/1_synth.v]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*sg13g2_slgcp_1\s} $line]} {
    incr synthesized
  }
}
close $netlist
set gates 0
set on_scan_enable 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  incr gates
  set net [[$inst findITerm SCE] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
        set driver [$iterm getInst]
      }
    }
    set net [expr {$driver eq "" ? "NULL" : [[$driver findITerm A] getNet]}]
  }
  if {$net ne "NULL" && [[lindex [$net getBTerms] 0] getName] eq "scan_en"} {
    incr on_scan_enable
  }
}
judge [expr {$gates == $synthesized && $gates > 0}] "clock gates kept ($gates placed, $synthesized synthesized)"
judge [expr {$on_scan_enable == $gates}] "clock gate test enables on scan_en ($on_scan_enable of $gates)"

# Gaps between macros: north-south crossings against routable vertical tracks
proc row_macros {macros y} {
  set found {}
  foreach inst $macros {
    if {[[$inst getBBox] yMin] == $y} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $found]
}
set tracks_per_um [expr {[$tech getDbUnitsPerMicron] * (1.0 / [[$tech findLayer Metal2] getPitch] + 1.0 / [[$tech findLayer Metal4] getPitch])}]
set row_bottoms [lsort -unique -integer [lmap inst $macros {[$inst getBBox] yMin}]]
foreach bottom $row_bottoms {
  set row [row_macros $macros $bottom]
  set top [[[lindex $row 0] getBBox] yMax]
  set edges [list [$core xMin]]
  foreach inst $row {
    lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
  lappend edges [$core xMax]
  set gaps {}
  foreach {left right} $edges {
    lappend gaps [list $left $right 0]
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set north {}
    set south {}
    set points {}
    foreach iterm [$net getITerms] {
      if {![[$iterm getInst] isPlaced]} continue
      set box [[$iterm getInst] getBBox]
      lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach {x y} $points {
      if {$y > $top} {
        lappend north $x
      } elseif {$y < $bottom} {
        lappend south $x
      }
    }
    if {![llength $north] || ![llength $south]} continue

    # The net crosses in the gap that costs the least detour between its pins' mean positions on
    # either side of the row.
    set north_x [expr {[tcl::mathop::+ {*}$north] / double([llength $north])}]
    set south_x [expr {[tcl::mathop::+ {*}$south] / double([llength $south])}]
    set best 0
    set best_cost inf
    for {set i 0} {$i < [llength $gaps]} {incr i} {
      lassign [lindex $gaps $i] left right
      set crossing [expr {min(max(($north_x + $south_x) / 2.0, $left), $right)}]
      set cost [expr {abs($north_x - $crossing) + abs($south_x - $crossing)}]
      if {$cost < $best_cost} {
        set best $i
        set best_cost $cost
      }
    }
    lset gaps $best 2 [expr {[lindex $gaps $best 2] + 1}]
  }
  foreach gap $gaps {
    lassign $gap left right crossings
    set width [um [expr {$right - $left}]]
    set tracks [expr {int($width * $tracks_per_um * $gap_track_use)}]
    judge [expr {$crossings <= $tracks}] [format "row at y %.1f um, gap %.1f to %.1f um: %d crossings, %d usable tracks" \
      [um $bottom] [um $left] [um $right] $crossings $tracks]
  }
}

# Units in their bands
# At least 95% of each unit's registers and clock gates lie in the band that the data flow gives it.
source flow/bands.tcl
lassign [label_cells] labels unreached
set shares [report_band_shares $labels [band_boxes]]
judge [expr {[dict size $shares] > 0}] "units found in the hierarchy ([dict size $shares])"
dict for {path share} $shares {
  lassign $share band inside total
  judge [expr {$inside >= 0.95 * $total}] [format "%s: %d of %d registers and gates in the %s band" \
    $path $inside $total $band]
}

if {$failures} {
  utl::error FLW 41 "$failures floorplan checks failed"
}
puts "floorplan checks passed"
