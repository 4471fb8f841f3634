# Placement: global placement and scan stitching (PLACE_STEP=global), then repair and detailed
# placement (PLACE_STEP=detail)

source flow/settings.tcl
source flow/bands.tcl
source flow/reset_tree.tcl
source flow/spares.tcl
source flow/diodes.tcl

set step $::env(PLACE_STEP)

proc report_timing_summary {label} {
  estimate_parasitics -placement
  puts "== $label"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format summary -digits 3
}

# Padded cell area of one band's cells against its box, as report_band_density counts it
proc band_density {labels boxes band} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  dict for {inst label} $labels {
    if {$label eq $band} {
      set master [$inst getMaster]
      set area [expr {$area + ([$master getWidth] + 0.96 * $dbu) * [$master getHeight]}]
    }
  }
  lassign [dict get $boxes $band] x0 y0 x1 y1
  return [expr {$area / (double($x1 - $x0) * ($y1 - $y0))}]
}

# Scan chains, traced from their scan_out ports back to the first flop
proc chain_order {port} {
  set order {}
  set net [[[ord::get_db_block] findBTerm $port] getNet]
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
      set order [linsert $order 0 [$driver getName]]
      set net [[$driver findITerm SCD] getNet]
    } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_dly* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return $order
}

# A scan-out port that shares its net with a functional output gets a buffer of its own, so that
# every port keeps a net of its own. Nets left empty by the stitcher go.
proc separate_scan_outputs {} {
  global scan_chains
  set block [ord::get_db_block]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm scan_out_$chain]
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      utl::error FLW 32 "scan_out_$chain is not driven after stitching"
    }
    if {[llength [$net getBTerms]] > 1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] scan_out_buf_$chain]
      set own [odb::dbNet_create $block scan_out_net_$chain]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $own
      $bterm disconnect
      $bterm connect $own
      $buffer setLocation {*}[$driver getLocation]
      $buffer setPlacementStatus PLACED
      puts "scan_out_$chain shared a net with a functional output: buffer added"
    }
  }
  foreach net [$block getNets] {
    if {[string match scan_*_* [$net getName]] && [llength [$net getITerms]] == 0 \
        && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# A chain that ends on the reset synchronizer's first stage takes that stage's output to a port, so
# the first stage leaves its synchronizer in mode func too, where scan_en cuts every other chain
# link. The chain's last two flops then trade places.
proc swap_chain_end {chain order} {
  set block [ord::get_db_block]
  set last [$block findInst [lindex $order end]]
  set before [$block findInst [lindex $order end-1]]
  set into_before [[$before findITerm SCD] getNet]
  set last_q [[$last findITerm Q] getNet]
  set before_q [[$before findITerm Q] getNet]
  set tap ""
  foreach bterm [$last_q getBTerms] {
    if {[$bterm getName] eq "scan_out_$chain"} {
      set tap $bterm
    }
  }
  foreach iterm [$last_q getITerms] {
    if {[[$iterm getInst] getName] eq "scan_out_buf_$chain" && [$iterm isInputSignal]} {
      set tap $iterm
    }
  }
  if {$tap eq ""} {
    utl::error FLW 33 "chain $chain: no scan-out on [$last getName]"
  }
  [$last findITerm SCD] disconnect
  [$last findITerm SCD] connect $into_before
  [$before findITerm SCD] disconnect
  [$before findITerm SCD] connect $last_q
  $tap disconnect
  $tap connect $before_q
  puts "chain $chain: [$before getName] now ends the chain, after the synchronizer's first stage"
}

# The reset synchronizer's first stage: a scan flop whose data input is tied high and whose reset is
# the rst_n port itself
proc synchronizer_first_stages {} {
  set found {}
  set reset [[[ord::get_db_block] findBTerm rst_n] getNet]
  foreach iterm [$reset getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL"} continue
    foreach load [$data getITerms] {
      if {[string match sg13g2_tiehi [[[$load getInst] getMaster] getName]]} {
        lappend found [$inst getName]
      }
    }
  }
  return $found
}

if {$step eq "global"} {
  load_stage $build_dir/4_pdn.odb
  set block [ord::get_db_block]
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
  set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.3

  # Band fences
  # Each band is a region whose group holds the cells labelled with it, so that global placement
  # keeps every unit in its band. The regions go once the cells are placed, because the cells that
  # repair and the clock tree add later belong to no group.
  lassign [label_cells] labels unreached
  if {$unreached} {
    utl::error FLW 35 "$unreached cells have no band"
  }
  set boxes [band_boxes]
  # The placer counts every blockage against each region's free area, wherever it lies, so the halo
  # blockages go. The regions stop short of the halos, and rows were cut there.
  foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
  }

  # Global placement
  # The target density sits a margin above the densest band's, each cell counted with its padding
  # of one site on either side.
  set density [expr {min(0.85, [report_band_density $labels $boxes] + $place_density_margin)}]
  puts [format "target density %.2f" $density]
  set regions [region_boxes $labels $boxes $density]
  foreach band $band_names {
    set region [odb::dbRegion_create $block $band]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}[dict get $regions $band]
    set group($band) [odb::dbGroup_create $region $band]
  }
  dict for {inst band} $labels {
    $group($band) addInst $inst
  }
  # Placement is not timing-driven with the fences. The buffers that its repair passes keep belong
  # to no band's group, and with them kept the placer diverged (GPL-0307, HPWL up by 205% in one
  # iteration); with the passes virtual, buffering the reset net stopped the run (RSZ-2008).
  global_placement -density $density -routability_driven -pad_left 1 -pad_right 1
  foreach band $band_names {
    set region [$block findRegion $band]
    foreach inst [$group($band) getInsts] {
      $group($band) removeInst $inst
    }
    odb::dbGroup_destroy $group($band)
    odb::dbRegion_destroy $region
  }
  report_band_shares $labels $boxes
  report_crossings

  # Scan stitching by placement
  set_dft_config -max_chains $scan_chains -clock_mixing clock_mix \
    -scan_enable_name_pattern scan_en \
    -scan_in_name_pattern "scan_in_{}" \
    -scan_out_name_pattern "scan_out_{}"
  # The scan ports are made here, so that the stitcher finds them by name. Left to itself, it
  # takes a functional output port as a chain's scan-out where the chain's last flop drives one
  # directly, and the chain then has no scan_out port of its own.
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    foreach direction {in out} type {INPUT OUTPUT} {
      set name scan_${direction}_$chain
      if {[$block findBTerm $name] ne "NULL"} {
        utl::error FLW 31 "port $name exists before stitching"
      }
      set bterm [odb::dbBTerm_create [odb::dbNet_create $block $name] $name]
      $bterm setIoType $type
      $bterm setSigType SIGNAL
    }
  }
  execute_dft_plan
  separate_scan_outputs

  set first_stages [synchronizer_first_stages]
  puts "reset synchronizer first stage: $first_stages"
  set lengths {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [chain_order scan_out_$chain]
    if {[lindex $order end] in $first_stages} {
      swap_chain_end $chain $order
      set order [chain_order scan_out_$chain]
    }
    lappend lengths [llength $order]
    if {[lindex $order end] in $first_stages} {
      utl::error FLW 30 "chain $chain ends on the reset synchronizer's first stage [lindex $order end]"
    }
  }
  separate_scan_outputs
  puts "scan chain lengths: $lengths"

  # Scan ports on the south edge, east of the clock
  set scan_pins {}
  foreach direction {in out} {
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
      lappend scan_pins scan_${direction}_$chain
    }
  }
  set die [$block getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set middle [expr {[$die xMax] / 2.0 / $dbu}]
  set x_end [expr {$middle + 40.0 + 20.0 * [llength $scan_pins]}]
  set step_x [expr {($x_end - $middle - 40.0) / [llength $scan_pins]}]
  set x [expr {$middle + 40.0 + $step_x / 2.0}]
  foreach pin $scan_pins {
    place_pin -pin_name $pin -layer $pin_layer -location [list [expr {round($x / 0.48) * 0.48}] 0.5] \
      -pin_size {0.24 1.0} -force_to_die_boundary
    set x [expr {$x + $step_x}]
  }

  read_sdc constraints/cfe_scan_ports.sdc
  check_constraints

  # Legal positions, so that the checks made on this database see cells in rows
  detailed_placement

  # The north band and the central channel placed again on their own
  # The north band's cells fill 0.38 of its area (padded), but under the one target density that
  # the densest band sets, the placer packs them into the middle 800 um at about 0.75 and leaves the
  # band's ends empty. Repair and the tree then took that middle to 0.79 to 0.91 (run r11's global
  # route), so that repair's buffers were legalized up to 200 um from their nets, one across the
  # small SRAM row. The central channel is the same: with the height that its routing weight gives
  # it (see flow/floorplan.tcl), the placer left its first and last 150 um empty and packed the rest
  # at the lanes band's target (run r16's first trial), so that its wires gained no room. Each
  # band's cells are therefore placed again, from where they are, at a density of their own, with
  # every other cell held in place: the north band at a fixed density, the central channel at its
  # padded cells' density and the same margin as the whole.
  foreach band {north central} {
    lassign [label_cells] labels unreached
    set boxes [band_boxes]
    if {$band eq "north"} {
      set band_density $north_density
    } else {
      set band_density [expr {[band_density $labels $boxes $band] + $place_density_margin}]
    }
    set region [odb::dbRegion_create $block $band]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}[dict get $boxes $band]
    set band_group [odb::dbGroup_create $region $band]
    dict for {inst label} $labels {
      if {$label eq $band} {
        $band_group addInst $inst
      }
    }
    set held {}
    foreach inst [$block getInsts] {
      if {[$inst getGroup] eq "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
      }
    }
    puts [format "%s band placed again at density %.2f: %d cells, %d held" $band $band_density \
      [llength [$band_group getInsts]] [llength $held]]
    global_placement -skip_initial_place -density $band_density -pad_left 1 -pad_right 1
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    foreach inst [$band_group getInsts] {
      $band_group removeInst $inst
    }
    odb::dbGroup_destroy $band_group
    odb::dbRegion_destroy $region
  }

  # Spare modules, after stitching so that no chain takes their flops
  report_band_utilization "before spares"
  place_spares
  report_band_utilization "with spares"
  detailed_placement
  report_band_utilization "legalized"
  check_placement
  add_supply_connections
  check_supplies

  report_timing_summary "after global placement"
  save_stage 5_1_global_place
  exit
}

# Repair and detailed placement
load_stage $build_dir/5_1_global_place.odb
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.3

# Antenna diodes at the SRAMs' inputs and at the gates that their outputs drive (flow/diodes.tcl),
# before repair, the reset trees and the clock tree fill the rows beside the macros. Added on the tree
# stage's database of release 1.5, 1,006 of 1,943 came to lie over 60 um from their pins or gates;
# added here, every input's diode lay within 80 um of its pin and every gate's within 60 um. The SRAMs'
# clock pins get theirs at global route, after the tree (flow/diodes.tcl).
add_macro_diodes sram_diode 0
detailed_placement
add_supply_connections
check_macro_diodes "placement" 1 0
lock_macro_diodes
set diode_links [macro_diode_links]

estimate_parasitics -placement
report_reset_slack "before the reset trees"

# Reset trees
# The synchronized reset clears about 4,400 registers over the whole die. Left to fanout repair, it
# became chains of small buffers: recovery into u_part0 stood at +0.80 ns after routing and fell to
# -0.70 ns once the ECO buffered it again (run r05). Each reset net gets a planned tree instead,
# which repair below may still fix for slew and capacitance, and which is then kept from every later
# repair.
set reset_tree_nets {}
set tree_index 0
foreach net [reset_nets] {
  set reset_tree_nets [concat $reset_tree_nets [build_reset_tree $net rst_tree_[incr tree_index]]]
}
if {!$tree_index} {
  utl::error FLW 36 "no net clears more than $reset_min_clears registers"
}
detailed_placement
estimate_parasitics -placement
report_reset_slack "after the reset trees"

repair_design -match_cell_footprint
repair_tie_fanout -separation 5 [get_name [get_property [lindex [get_lib_cells sg13g2_tielo] 0] library]]/sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 [get_name [get_property [lindex [get_lib_cells sg13g2_tiehi] 0] library]]/sg13g2_tiehi/L_HI
detailed_placement
report_timing_summary "after repair_design"
report_reset_slack "after repair_design"
set kept [reset_tree_nets]
foreach net $kept {
  $net setDoNotTouch 1
}
puts "reset trees: [llength $kept] nets kept from repair, [llength $reset_tree_nets] as built"

repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_last_gasp -match_cell_footprint
if {[remove_buffer_chains]} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_last_gasp -match_cell_footprint -skip_buffering
}
follow_macro_diodes $diode_links "after repair at placement"
add_macro_diodes sram_diode 0
detailed_placement
optimize_mirroring
check_placement -verbose
lock_macro_diodes
check_macro_diodes "after repair at placement" 0 0

add_supply_connections
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_constraints

report_timing_summary "after repair_timing"
report_design_area
save_stage 5_place

# The functional mode proper, with scan_en held low as sign-off holds it
set_case_analysis 0 [get_ports scan_en]
report_timing_summary "functional mode, scan_en low"
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout capacitance slew} -digits 3 \
  > $build_dir/logs/5_place_paths.txt
