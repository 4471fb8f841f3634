# Wire capacitance of every signal net at the slow corner, as the global route estimates it or as
# extracted, so that scripts/wire_gap.py can set the two side by side by band.
#   WIRE_GAP_MODE=estimate   WIRE_GAP_BUILD/7_1_global_route.odb, routed again globally with the
#                            flow's layers and adjustments
#   WIRE_GAP_MODE=extracted  WIRE_GAP_BUILD/7_route.odb with WIRE_GAP_BUILD/7_route_slow.spef
# Writes WIRE_GAP_OUT: net, wire capacitance in pF, and the mean x and y of its pins in um.
# Run from the checkout: openroad -no_init -no_splash -threads 3 -exit scripts/wire_gap.tcl
source flow/settings.tcl
set ::clock_tree_built 1
foreach name {WIRE_GAP_MODE WIRE_GAP_BUILD WIRE_GAP_OUT} {
  if {![info exists ::env($name)]} {
    utl::error FLW 40 "wire_gap: $name is not set"
  }
}
set mode $::env(WIRE_GAP_MODE)
set src $::env(WIRE_GAP_BUILD)
if {$mode eq "estimate"} {
  load_stage $src/7_1_global_route.odb
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 50
  estimate_parasitics -global_routing
} elseif {$mode eq "extracted"} {
  load_stage $src/7_route.odb
  if {![file readable $src/7_route_slow.spef]} {
    utl::error FLW 41 "wire_gap: no $src/7_route_slow.spef"
  }
  read_spef -corner slow $src/7_route_slow.spef
} else {
  utl::error FLW 42 "wire_gap: WIRE_GAP_MODE is $mode, not estimate or extracted"
}
set scene [sta::find_scene slow]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(WIRE_GAP_OUT) w]
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set sx 0.0
  set sy 0.0
  set n 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr n
    }
  }
  if {!$n} continue
  set sta_net [get_nets -quiet [$net getName]]
  if {$sta_net eq ""} continue
  puts $out [format "%s %.5f %.1f %.1f" [$net getName] \
    [sta::capacitance_sta_ui [$sta_net wire_capacitance $scene max]] \
    [expr {$sx / $n / $dbu}] [expr {$sy / $n / $dbu}]]
  incr count
}
close $out
if {!$count} {
  utl::error FLW 43 "wire_gap: no nets written"
}
puts "wire_gap: $count nets ($mode)"
