# Boxes for the picture of the change: macros, the used modules' cells, and the changed nets' wires
# Usage: PICTURE_DB=... PICTURE_NETS=... PICTURE_OUT=... openroad eco/beat_number/picture.tcl

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_OUT) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    puts $out "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  } elseif {[regexp {^spare_(lanes_(27|21|24))_} [$inst getName]]} {
    puts $out "module [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach bterm [$block getBTerms] {
  if {![regexp {^res_data\[1[345]\]$} [$bterm getName]]} continue
  set box [$bterm getBBox]
  puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

set channel [open $::env(PICTURE_NETS)]
set names [split [string trim [read $channel]] "\n"]
close $channel
foreach name $names {
  set net [$block findNet [lindex $name 0]]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} continue
      puts $out "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $out
