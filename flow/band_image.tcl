# Cell boxes by band and macro boxes of a database, for the floorplan picture
# Usage: BAND_IMAGE_DB=... BAND_IMAGE_OUT=... openroad flow/band_image.tcl

source flow/settings.tcl
source flow/bands.tcl

read_db $::env(BAND_IMAGE_DB)
set block [ord::get_db_block]
lassign [label_cells] labels unreached
set out [open $::env(BAND_IMAGE_OUT) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set kind "macro [lindex [split [$inst getName] .] 0]"
  } elseif {[dict exists $labels $inst]} {
    set kind [dict get $labels $inst]
  } else {
    continue
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
