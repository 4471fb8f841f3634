# Spare cells for metal-only changes

# One module's cells
# NAND and NOR make any function, the inverters and the buffer fix polarity and drive, the AOI and the
# mux make select logic, and the XOR makes compares and parity. The flop is the design's own register
# (scan, asynchronous reset), so that a changed register can move to it. Each tie cell drives at most
# six pins, the flow's fanout limit. The flop's clock, reset and scan inputs are tied low with the rest,
# which keeps it in reset and off the clock tree until an ECO takes it; the tiehi drives nothing and
# is there for a change that needs a constant high.
set spare_cells {
  flop    sg13g2_sdfrbpq_1 {D SCD SCE CLK RESET_B} tielo_0
  buf     sg13g2_buf_4     {A}                     tielo_0
  nand2_0 sg13g2_nand2_2   {A B}                   tielo_1
  nand2_1 sg13g2_nand2_2   {A B}                   tielo_1
  inv_0   sg13g2_inv_2     {A}                     tielo_1
  inv_1   sg13g2_inv_2     {A}                     tielo_1
  nor2_0  sg13g2_nor2_2    {A B}                   tielo_2
  nor2_1  sg13g2_nor2_2    {A B}                   tielo_2
  xor2    sg13g2_xor2_1    {A B}                   tielo_2
  aoi21   sg13g2_a21oi_2   {A1 A2 B1}              tielo_3
  mux2    sg13g2_mux2_1    {A0 A1 S}               tielo_3
}
set spare_ties {
  tielo_0 sg13g2_tielo L_LO
  tielo_1 sg13g2_tielo L_LO
  tielo_2 sg13g2_tielo L_LO
  tielo_3 sg13g2_tielo L_LO
  tiehi   sg13g2_tiehi L_HI
}

# Reach of a module
# Every register and gate must have a module within 200 um (Manhattan, cell origin to the module's
# centre). The lattice below is laid for 175 um, which leaves 15 um for the move to a less crowded
# spot and 10 um for the module's own spread once it is legalized.
set spare_reach 175.0
set spare_search 15.0
set spare_units {cfe_cmd cfe_result cfe_control cfe_window}

proc spare_name {location index function} {
  return [format "spare_%s_%d_%s" $location $index $function]
}

# Spare instances of the block, by name
proc spare_instances {} {
  set spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend spares $inst
    }
  }
  return $spares
}

# Module sites in DBU: lines along each band, one module in each gap of a macro row, and two more for
# each unit that late changes usually touch. Returns a list of {location x y}.
proc spare_sites {boxes} {
  global spare_reach spare_units band_names
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set reach [expr {$spare_reach * $dbu}]

  # Band lines
  # A band over 200 um high gets two lines, each covering half its height. The lines run over the
  # band's whole width, because repair and the ECO put port and hold buffers along the die's edges
  # where global placement left none: with the lines over the placed cells' extent alone, 36 of them
  # in the south band and the north band's west end stood 202 to 393 um from a module (run r31).
  set sites {}
  foreach band $band_names {
    lassign [dict get $boxes $band] x0 y0 x1 y1
    set height [expr {$y1 - $y0}]
    set lines [expr {int(ceil($height / (200.0 * $dbu)))}]
    set half_line [expr {$height / (2.0 * $lines)}]
    set pitch [expr {2.0 * ($reach - $half_line)}]
    set span [expr {$x1 - $x0}]
    set count [expr {max(1, int(ceil($span / $pitch)))}]
    for {set line 0} {$line < $lines} {incr line} {
      set y [expr {round($y0 + (2 * $line + 1) * $half_line)}]
      for {set i 0} {$i < $count} {incr i} {
        lappend sites [list $band [expr {round($x0 + ($i + 0.5) * $span / $count)}] $y]
      }
    }
  }

  # Macro row gaps: rows outside every band, grouped by macro row and span
  array set gap_low {}
  array set gap_high {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach entry [row_names $boxes] {
      lassign $entry row_low row_high name
      if {$y < $row_low || $y > $row_high} continue
      set key "$name [$box xMin] [$box xMax]"
      if {![info exists gap_low($key)] || [$box yMin] < $gap_low($key)} {
        set gap_low($key) [$box yMin]
      }
      if {![info exists gap_high($key)] || [$box yMax] > $gap_high($key)} {
        set gap_high($key) [$box yMax]
      }
    }
  }
  foreach key [lsort [array names gap_low]] {
    lassign $key name gx0 gx1
    lappend sites [list $name [expr {($gx0 + $gx1) / 2}] [expr {($gap_low($key) + $gap_high($key)) / 2}]]
  }

  # Units that late changes usually touch: the centres of the west and east halves of their
  # registers
  set paths {}
  dict for {path module} [read_units] {
    if {$module in $spare_units} {
      lappend paths $path
    }
  }
  if {[llength $paths] != [llength $spare_units]} {
    utl::error FLW 62 "found [llength $paths] of the [llength $spare_units] units that get extra spares"
  }
  foreach path [lsort $paths] {
    set points {}
    foreach inst [$block getInsts] {
      if {![string match "$path.*" [string map {\\ {}} [$inst getName]]]} continue
      if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
      lappend points [$inst getLocation]
    }
    set points [lsort -integer -index 0 $points]
    set half [expr {[llength $points] / 2}]
    foreach part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] {
      if {![llength $part]} continue
      set sum_x 0
      set sum_y 0
      foreach point $part {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
      }
      set x [expr {$sum_x / [llength $part]}]
      set y [expr {$sum_y / [llength $part]}]
      set location ""
      dict for {band box} $boxes {
        lassign $box x0 y0 x1 y1
        if {$y >= $y0 && $y < $y1} {
          set location $band
        }
      }
      if {$location eq ""} {
        utl::error FLW 63 "registers of $path centre outside every band"
      }
      lappend sites [list $location $x $y]
    }
  }
  return $sites
}

# Macro rows between the bands, as {low high name}, from the band boxes
proc row_names {boxes} {
  lassign [dict get $boxes south] - - - south_top
  lassign [dict get $boxes central] - central_bottom - central_top
  lassign [dict get $boxes lanes] - lanes_bottom - lanes_top
  lassign [dict get $boxes north] - north_bottom
  return [list [list $south_top $central_bottom windowb] [list $central_top $lanes_bottom windowa] \
    [list $lanes_top $north_bottom smallrow]]
}

# Cell area in bins of 5 um, for the search of a less crowded spot
proc spare_density_bins {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set bin [expr {5 * $dbu}]
  array set area {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    lassign [$inst getLocation] x y
    set key "[expr {$x / $bin}] [expr {$y / $bin}]"
    if {![info exists area($key)]} {
      set area($key) 0.0
    }
    set area($key) [expr {$area($key) + [$master getWidth] * double([$master getHeight])}]
  }
  return [array get area]
}

# Cell area over a 30 um square centred on a point, against the square's area
proc spare_window_density {bins x y} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set bin [expr {5 * $dbu}]
  set area 0.0
  for {set i -3} {$i < 3} {incr i} {
    for {set j -3} {$j < 3} {incr j} {
      set key "[expr {$x / $bin + $i}] [expr {$y / $bin + $j}]"
      if {[dict exists $bins $key]} {
        set area [expr {$area + [dict get $bins $key]}]
      }
    }
  }
  return [expr {$area / (36.0 * $bin * $bin)}]
}

# One module: its ties, its cells tied low, and all of it in three rows around the spot, for the
# detailed placer to legalize
proc spare_module {location index x y} {
  global spare_cells spare_ties
  set db [ord::get_db]
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  set insts {}
  foreach {function master output} $spare_ties {
    set inst [odb::dbInst_create $block [$db findMaster $master] [spare_name $location $index $function]]
    # A net may not share its instance's name: Verilog and Verilator take them as one identifier.
    set tie($function) [odb::dbNet_create $block [spare_name $location $index ${function}_net]]
    [$inst findITerm $output] connect $tie($function)
    lappend insts $inst
  }
  foreach {function master pins tie_name} $spare_cells {
    set inst [odb::dbInst_create $block [$db findMaster $master] [spare_name $location $index $function]]
    foreach pin $pins {
      [$inst findITerm $pin] connect $tie($tie_name)
    }
    lappend insts $inst
  }
  foreach {function master output} $spare_ties {
    $tie($function) setDoNotTouch 1
  }

  set row_width [expr {20 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set row [expr {$y / $row_height - 1}]
  set left [expr {($x - $row_width / 2) / $site_width * $site_width}]
  set cursor $left
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    if {$cursor + $width > $left + $row_width && $cursor > $left} {
      incr row
      set cursor $left
    }
    $inst setLocation $cursor [expr {$row * $row_height}]
    $inst setPlacementStatus PLACED
    incr cursor $width
  }
  return $insts
}

# Modules at every site, each moved along its line to the least crowded 30 um square within 15 um
proc place_spares {} {
  global spare_search
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  if {[llength [spare_instances]]} {
    utl::error FLW 64 "the block holds spare cells already"
  }
  set boxes [band_boxes]
  set sites [spare_sites $boxes]
  set bins [spare_density_bins]
  set step [expr {5 * $dbu}]
  set search [expr {round($spare_search * $dbu)}]
  array set next {}
  set crowding {}
  foreach site [lsort -index 2 -integer [lsort -index 1 -integer $sites]] {
    lassign $site location x y
    set best_x $x
    set best [spare_window_density $bins $x $y]
    for {set shift -$search} {$shift <= $search} {incr shift $step} {
      set density [spare_window_density $bins [expr {$x + $shift}] $y]
      if {$density < $best - 1e-9} {
        set best $density
        set best_x [expr {$x + $shift}]
      }
    }
    if {![info exists next($location)]} {
      set next($location) 0
    }
    spare_module $location $next($location) $best_x $y
    lappend crowding [list $location $next($location) $best_x $y $best]
    incr next($location)
  }
  foreach location [lsort [array names next]] {
    puts "spare modules in $location: $next($location)"
  }
  foreach entry $crowding {
    lassign $entry location index x y density
    puts [format "spare module %s_%d at %.1f %.1f um, cells over 30 um around it at %.2f" $location $index \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $density]
  }
  # Supplies first: global_connect skips cells kept from change.
  add_supply_connections
  # The flops stay free until the clock tree is built, because the tree builder can stop on a flop
  # kept from change (ODB-0370). With their clocks tied off it did not: kept from the start on r32's
  # placed database, they left the tree as it was (1,139 buffers, 26,953 um2).
  foreach inst [spare_instances] {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  return [llength $crowding]
}

# Flops as well, once the tree is built
proc keep_spares {} {
  set count 0
  foreach inst [spare_instances] {
    $inst setDoNotTouch 1
    incr count
  }
  puts "spare cells kept from change: $count"
}

# Cell area against each band box's area, spares included
proc report_band_utilization {label} {
  global band_names
  set block [ord::get_db_block]
  set boxes [band_boxes]
  foreach band $band_names {
    set area($band) 0.0
    set spare($band) 0.0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    lassign [$inst getLocation] x y
    dict for {band box} $boxes {
      lassign $box x0 y0 x1 y1
      if {$y < $y0 || $y >= $y1} continue
      set cell [expr {[$master getWidth] * double([$master getHeight])}]
      set area($band) [expr {$area($band) + $cell}]
      if {[string match spare_* [$inst getName]]} {
        set spare($band) [expr {$spare($band) + $cell}]
      }
    }
  }
  foreach band $band_names {
    lassign [dict get $boxes $band] x0 y0 x1 y1
    set box_area [expr {double($x1 - $x0) * ($y1 - $y0)}]
    puts [format "utilization %s: band %-8s %.3f, spares %.4f" $label $band [expr {$area($band) / $box_area}] \
      [expr {$spare($band) / $box_area}]]
  }
}
