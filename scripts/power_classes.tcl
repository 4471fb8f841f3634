# Power by cell class at the typical corner, for judging a clock tree before routing
#
#   CP_DB=build/cfe/6_cts.odb CP_SPEF= CP_ACTIVITY=build/signoff/cfe/activity/activity.tcl \
#     CP_OUT=build/power_classes.tsv openroad -no_init -no_splash -exit scripts/power_classes.tcl
#
# CP_DB is a database, CP_SPEF its extracted parasitics or empty for the placement estimate with the
# flow's wire figures, CP_ACTIVITY the activity file that the sign-off command's power check wrote
# for an earlier final netlist (a Tcl array ::so::activity(pin) of {transitions per second, duty}),
# CP_OUT a table of each instance's power. Pins that keep their names take that activity. A clock
# tree buffer takes the activity of its tree's source, the clock port or a clock gate's output, which
# keep their names from build to build; other pins without activity are propagated by the timer.
# On run r22's final database with the sign-off's extraction this gave 55.30 mW in all and 22.82 mW
# for the clock tree, where the sign-off command gave 55.55 and 22.64 (runs/r23_clock_tree.rst).
# The figure that counts is the sign-off command's.
source flow/settings.tcl
foreach name {CP_DB CP_ACTIVITY CP_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach file [list $::env(CP_DB) $::env(CP_ACTIVITY)] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $sram_masters {
  set lib $platform_dir/lib/${master}_typ_1p20V_25C.lib
  if {![file exists $lib]} { set lib $sram_dir/lib/${master}_typ_1p20V_25C.lib }
  read_liberty $lib
}
read_db $::env(CP_DB)
read_sdc constraints/cfe_func.sdc
if {[llength [get_ports -quiet scan_in_*]]} { read_sdc constraints/cfe_scan_ports.sdc }
set_propagated_clock [all_clocks]
if {[info exists ::env(CP_SPEF)] && $::env(CP_SPEF) ne ""} {
  read_spef $::env(CP_SPEF)
} else {
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  lassign $signal_wire_rc r c
  set_wire_rc -signal -resistance $r -capacitance $c
  lassign $clock_wire_rc r c
  set_wire_rc -clock -resistance $r -capacitance $c
  estimate_parasitics -placement
}
namespace eval ::so {}
source $::env(CP_ACTIVITY)
if {![info exists ::so::activity(clk)]} {
  error "$::env(CP_ACTIVITY) has no activity for the clock port"
}
set block [ord::get_db_block]
foreach c [get_cells *] { set ::sta_of([[sta::sta_to_db_inst $c] getName]) $c }

# Clock tree: every buffer or inverter on a clock net takes the activity of the tree's source
# (the clock port or a clock gate's output), which keeps its name from run to run.
proc source_activity {net} {
  set seen 0
  while {1} {
    set bterms [$net getBTerms]
    foreach bterm $bterms {
      if {[$bterm getIoType] eq "INPUT"} { return $::so::activity([$bterm getName]) }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set name "[string map {\\ {}} [$inst getName]].[[$driver getMTerm] getName]"
    if {![regexp {^sg13g2_(buf|inv|dlygate|dlygate4sd[13]|dlygate4sd\d)_} $master]} {
      if {[info exists ::so::activity($name)]} { return $::so::activity($name) }
      return ""
    }
    set net [[$inst findITerm A] getNet]
    if {[incr seen] > 60} { return "" }
  }
}
set annotated 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set act [source_activity $net]
  if {$act eq ""} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} continue
    foreach pin [get_pins -quiet -of_objects $::sta_of([$inst getName])] {
      if {[$pin is_pwr_gnd]} continue
      sta::set_power_pin_activity $pin {*}$act
      incr annotated
    }
  }
}
puts "clock tree pins annotated: $annotated"

# Class of each instance
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}
set out [open $::env(CP_OUT) w]
array set power {}
array set count {}
array set area {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *fill* $master] || [string match *antenna* $master] || [string match *tap* $master] || [string match *decap* $master]} continue
  if {![info exists ::sta_of([$inst getName])]} continue
  set sinst $::sta_of([$inst getName])
  set p [sta::instance_power $sinst [sta::cmd_scene]]
  if {[string match spare_* [$inst getName]]} { set class spare
  } elseif {[string match RM_* $master]} { set class sram
  } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master] && [drives_clock $inst]} { set class clock_tree
  } elseif {[regexp {^sg13g2_(sdf|df|dlh|dll)} $master]} { set class register
  } elseif {[regexp {^sg13g2_buf} $master]} { set class signal_buffer
  } elseif {[regexp {^sg13g2_(inv|slgcp|lgcp|dlygate)} $master]} { set class inv_gate_delay
  } else { set class logic }
  set total [lindex $p 3]
  set power($class) [expr {[info exists power($class)] ? $power($class) + $total : $total}]
  incr count($class)
  set a [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / 1e6}]
  set area($class) [expr {[info exists area($class)] ? $area($class) + $a : $a}]
  puts $out "[$inst getName]\t$master\t$class\t[join $p \t]"
}
close $out
set sum 0.0
foreach class [lsort [array names power]] {
  set sum [expr {$sum + $power($class)}]
}
foreach class {clock_tree register logic signal_buffer sram inv_gate_delay spare} {
  if {![info exists power($class)]} continue
  puts [format "power %-15s %6d cells %10.0f um2 %8.3f mW %5.1f%%" $class $count($class) $area($class) \
    [expr {$power($class) * 1e3}] [expr {100.0 * $power($class) / $sum}]]
}
puts [format "power total %.3f mW" [expr {$sum * 1e3}]]
