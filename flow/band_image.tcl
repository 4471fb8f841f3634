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
# Spare modules as 30 um squares on their centres
array set spare_x {}
array set spare_y {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[a-z]+_\d+)_} [$inst getName]  - module]} continue
  set box [$inst getBBox]
  lappend spare_x($module) [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend spare_y($module) [expr {([$box yMin] + [$box yMax]) / 2}]
}
foreach module [lsort [array names spare_x]] {
  set x [expr {[tcl::mathop::+ {*}$spare_x($module)] / [llength $spare_x($module)]}]
  set y [expr {[tcl::mathop::+ {*}$spare_y($module)] / [llength $spare_y($module)]}]
  lappend spare_boxes [list [expr {$x - 15000}] [expr {$y - 15000}] [expr {$x + 15000}] [expr {$y + 15000}]]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[string match spare_* [$inst getName]]} continue
  if {[[$inst getMaster] isBlock]} {
    set kind "macro [lindex [split [$inst getName] .] 0]"
  } elseif {[dict exists $labels $inst]} {
    set kind [dict get $labels $inst]
  } else {
    continue
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
if {[info exists spare_boxes]} {
  foreach box $spare_boxes {
    puts $out "spare $box"
  }
}
close $out
