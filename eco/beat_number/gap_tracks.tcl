# Vertical tracks across the small SRAM row's east gap, at the row's mid-height: how many each of
# Metal2 and Metal4 holds, and how many a wire or special wire already takes
proc gap_tracks {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_part1* $name] && [[$inst getMaster] isBlock]} {
      set left [[$inst getBBox] xMax]
    }
    if {[string match u_grid* $name] && [[$inst getMaster] isBlock]} {
      set right [[$inst getBBox] xMin]
      set middle [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
    }
  }
  set lines {}
  foreach layer_name {Metal2 Metal4} {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set tracks [lmap x [$grid getGridX] {expr {$x > $left && $x < $right ? $x : [continue]}}]
    set half [expr {[$layer getPitch] / 2}]
    set taken [dict create]
    foreach net [$block getNets] {
      set boxes {}
      if {[$net getWire] ne ""  && [$net getWire] ne "NULL"} {
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set shape [odb::dbWirePathShape]
        $paths begin [$net getWire]
        while {[$paths getNextPath $path]} {
          while {[$paths getNextShape $shape]} {
            set box [$shape cget -shape]
            if {![$box isVia] && [$box getTechLayer] eq $layer} {
              lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          }
        }
      }
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [$box getTechLayer] eq $layer} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$y0 > $middle || $y1 < $middle || $x1 < $left || $x0 > $right} continue
        foreach x $tracks {
          if {$x0 < $x + $half && $x1 > $x - $half} {
            dict set taken $x 1
          }
        }
      }
    }
    lappend lines [format "%s: %d tracks across the gap, %d taken, %d free" $layer_name [llength $tracks] \
      [dict size $taken] [expr {[llength $tracks] - [dict size $taken]}]]
  }
  return [format "east gap of the small SRAM row, x %.1f to %.1f um at y %.1f um: %s" \
    [expr {$left / 1000.0}] [expr {$right / 1000.0}] [expr {$middle / 1000.0}] [join $lines "; "]]
}
