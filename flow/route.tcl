# Routing: global route, repair and antenna diodes (ROUTE_STEP=global), then detailed route
# (ROUTE_STEP=detail)

source flow/settings.tcl
source flow/diodes.tcl
source scripts/clock_report.tcl

set step $::env(ROUTE_STEP)
set ::clock_tree_built 1

proc set_route_layers {} {
  global min_signal_layer max_signal_layer layer_adjustments
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

if {$step eq "global"} {
  load_stage $build_dir/6_cts.odb
  set_thread_count $route_threads
  set_route_layers
  set diode_links [macro_diode_links]

  # Reset clears and port buffers
  # These went in with the ECO up to r12. The ECO's detailed route has not finished in any run since,
  # so they are made here, ahead of the one detailed route.
  delay_reset_clears
  buffer_switching_ports
  detailed_placement
  check_placement -verbose

  # Global route
  # Over a macro only Metal5 is free, and the congestion map shows whether the window rows' gaps
  # carry their crossings.
  global_route -congestion_iterations 50 -congestion_report_file $build_dir/logs/7_1_congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_corner_slack "after global route"
  clock_report "after global route"
  repair_clock_pin_slew $clock_pin_slew_estimate
  clock_buffer_census "after clock-pin slew repair"

  # Repair against the routed wires
  # Paths between bands cross a macro row, which the placement estimate does not see: setup at the
  # slow corner went from -0.30 ns after the tree to -1.97 ns here (run r08), on weak gates that
  # drive 100 to 210 fF across a row. Slew, capacitance and setup are repaired on the routed lengths,
  # and the design is then routed afresh, because incremental routing stopped here with GRT-0228.
  # The slew and capacitance margins cover what the detailed route adds to the global route's
  # wires; r05 ended with 21 pins over capacitance and 68 over slew at the slow corner. With a
  # margin of 0.2 ns, setup repair took a minute and left -0.10 ns after the new route (r08's
  # database), so the margin is 0.3 ns. A second round follows where the new route still misses:
  # on the first trial of r10, repair took u_cmd.check_expired to -0.29 ns and the new route put it
  # back at -1.21 ns. Each round repairs slew and capacitance again on the new route. With only
  # the first round doing so, and the estimate fitted to the extraction, u_cmd.check_expired went
  # from -0.28 ns to -3.22 after the first new route and ended at -2.25, behind an sg13g2_xnor2_1
  # into 110 fF at 1.42 ns of slew (run r11, first trial).
  for {set round 1} {$round <= 3} {incr round} {
    repair_design -match_cell_footprint -slew_margin 15 -cap_margin 15
    repair_timing -setup -setup_margin 0.3 -repair_tns 100 -skip_last_gasp -match_cell_footprint -max_passes 10
    repair_timing -hold -hold_margin $hold_margin -match_cell_footprint
    detailed_placement
    check_placement -verbose
    global_route -congestion_iterations 50 -verbose \
      -congestion_report_file $build_dir/logs/7_1_congestion_repair$round.rpt
    estimate_parasitics -global_routing
    report_corner_slack "after repair at global route, round $round"
    clock_report "after repair at global route, round $round"
    if {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] >= 0.0} break
  }

  # Antenna diodes at the SRAMs' inputs and at the gates that their outputs drive (flow/diodes.tcl),
  # after the repair that changes those nets (and the clock pins' now that the tree is built), and a
  # fresh global route for the new cells
  follow_macro_diodes $diode_links "after repair at global route"
  add_macro_diodes sram_diode
  add_supply_connections
  detailed_placement
  check_placement -verbose
  check_macro_diodes "global route" 0
  lock_macro_diodes
  global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $build_dir/logs/7_1_congestion_diodes.rpt
  estimate_parasitics -global_routing
  report_corner_slack "after the SRAM diodes"

  # Antenna diodes on the nets over the ratio
  repair_antennas $antenna_diode -iterations 5 -ratio_margin 20
  check_placement -verbose
  check_antennas

  add_supply_connections
  check_supplies
  check_constraints
  estimate_parasitics -global_routing
  report_corner_slack "after antenna repair"
  clock_buffer_census "global route"
  puts "delay cells: [llength [get_cells -quiet -filter {ref_name =~ sg13g2_dlygate*}]]"
  save_stage 7_1_global_route
  exit
}

# Detailed route
load_stage $build_dir/7_1_global_route.odb
set_thread_count $route_threads
set_route_layers
detailed_route \
  -output_drc $build_dir/logs/7_route_drc.rpt -droute_end_iter 64 -verbose 1

antenna_rounds $build_dir/logs/7_route_drc.rpt
save_stage 7_route
