# Clock arrivals at the registers and the SRAMs, and utilization over the core

# Register clock pins, without clock gates, macros and spare flops
proc register_clock_pins {} {
  global sram_masters
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $sram_masters} continue
    if {[string match sg13g2_*lgcp_* [get_property $cell ref_name]]} continue
    # spare flops with their clock still tied off; one that an ECO has clocked counts
    if {[string match spare_* [get_full_name $cell]] && [string match spare_*_net [get_full_name [get_nets -of_objects $pin]]]} continue
    lappend pins $pin
  }
  if {![llength $pins]} {
    utl::error FLW 50 "no register clock pins found"
  }
  return $pins
}

proc sram_clock_pin_list {} {
  global sram_masters sram_clock_pins
  set pins {}
  foreach master $sram_masters {
    foreach cell [get_cells -quiet -hier -filter "ref_name == $master"] {
      foreach name $sram_clock_pins {
        lappend pins [get_pins [get_full_name $cell]/$name]
      }
    }
  }
  if {[llength $pins] != 14} {
    utl::error FLW 51 "expected 14 SRAM clock pins, found [llength $pins]"
  }
  return $pins
}

proc pin_arrivals {pins property} {
  set times {}
  foreach pin $pins {
    set time [get_property $pin $property]
    if {$time eq "" || $time eq "INF" || $time eq "-INF"} {
      utl::error FLW 52 "no clock arrival at [get_full_name $pin]"
    }
    lappend times $time
  }
  return $times
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Late rising arrival, which is the slow corner's with both corners loaded
proc mean_register_arrival {} {
  return [mean [pin_arrivals [register_clock_pins] arrival_max_rise]]
}

proc sram_clock_arrival {} {
  return [mean [pin_arrivals [sram_clock_pin_list] arrival_max_rise]]
}

# Cells that drive clock nets, by master, with their area and the number of loads that each drives
proc clock_buffer_census {label} {
  set masters [dict create]
  set loads [dict create]
  set area 0.0
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set n 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr n
      }
    }
    if {$driver eq ""} continue
    set master [$driver getMaster]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} continue
    dict incr masters [$master getName]
    dict incr loads $n
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    incr count
  }
  set by_master {}
  foreach name [lsort [dict keys $masters]] {
    lappend by_master "$name [dict get $masters $name]"
  }
  set by_loads {}
  foreach n [lsort -integer [dict keys $loads]] {
    lappend by_loads "$n:[dict get $loads $n]"
  }
  puts [format "== clock cells: %s: %d cells, %.0f um2; %s; loads %s" $label $count $area \
    [join $by_master ", "] [join $by_loads " "]]
}

# Late arrivals stand for the slow corner and early ones for the fast corner when both are loaded.
# With one corner loaded, each figure is the midpoint of its early and late arrival.
proc clock_report {label {corners {slow fast}}} {
  global sram_masters
  if {![get_property [get_clocks clk] is_propagated]} {
    utl::error FLW 53 "clk is not propagated, so there is no tree to measure"
  }
  puts "== clock: $label"
  set registers [register_clock_pins]
  set srams [sram_clock_pin_list]
  foreach corner $corners {
    if {[llength $corners] == 1} {
      set register_times {}
      foreach late [pin_arrivals $registers arrival_max_rise] early [pin_arrivals $registers arrival_min_rise] {
        lappend register_times [expr {($late + $early) / 2.0}]
      }
      set sram_times {}
      foreach late [pin_arrivals $srams arrival_max_rise] early [pin_arrivals $srams arrival_min_rise] {
        lappend sram_times [expr {($late + $early) / 2.0}]
      }
    } elseif {$corner eq "slow"} {
      set register_times [pin_arrivals $registers arrival_max_rise]
      set sram_times [pin_arrivals $srams arrival_max_rise]
    } else {
      set register_times [pin_arrivals $registers arrival_min_rise]
      set sram_times [pin_arrivals $srams arrival_min_rise]
    }
    set earliest [tcl::mathfunc::min {*}$register_times]
    set latest [tcl::mathfunc::max {*}$register_times]
    set average [mean $register_times]
    set sram_average [mean $sram_times]
    puts [format "%s: registers %d, insertion min %.3f mean %.3f max %.3f ns, skew %.3f ns" \
      $corner [llength $register_times] $earliest $average $latest [expr {$latest - $earliest}]]
    puts [format "%s: SRAM clock pins %d, arrival min %.3f max %.3f ns, lead over the register mean %.3f ns" \
      $corner [llength $sram_times] [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times] \
      [expr {$average - $sram_average}]]
  }

  # Standard cells and macros over the core, fill and decap aside
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} continue
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  puts [format "utilization: %.0f um2 of cells and macros over %.0f um2 of core, %.1f%%" \
    $area $core_area [expr {100.0 * $area / $core_area}]]
}

# Run on its own: CLOCK_REPORT_DB names the database and CLOCK_CORNER the one corner to load
if {[info exists ::env(CLOCK_REPORT_DB)]} {
  source flow/settings.tcl
  set corner $::env(CLOCK_CORNER)
  set files [dict create slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
  if {![dict exists $files $corner]} {
    utl::error FLW 54 "CLOCK_CORNER must be slow or fast"
  }
  lassign [dict get $files $corner] cell_lib macro_suffix
  read_db $::env(CLOCK_REPORT_DB)
  define_corners $corner
  read_liberty $platform_dir/lib/$cell_lib.lib
  foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_$macro_suffix.lib
  }
  set_parasitics
  set ::clock_tree_built 1
  read_constraints
  if {[info exists ::env(CLOCK_REPORT_SPEF)]} {
    read_extracted $::env(CLOCK_REPORT_SPEF)
  } else {
    estimate_parasitics -placement
  }
  clock_report "$::env(CLOCK_REPORT_DB), $corner corner" [list $corner]
}
