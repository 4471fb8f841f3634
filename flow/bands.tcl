# Floorplan bands and the units that they hold

# Units by module, from the data flow. A SRAM wrapper goes where its macro's pins face: the window
# rows face the central channel and the small row faces the lanes. The estimate scheduler goes with
# the lanes, whose sequencer it is. The result queue goes with the peak unit, whose interpolation
# logic also feeds the queue: with the queue in the north band, that logic crossed the small row
# six times, and its path missed by 3.2 ns after global routing (run r07).
set unit_bands {
  cfe_sample_in     north
  cfe_cmd           north
  cfe_result        lanes
  cfe_control       lanes
  cfe_lane          lanes
  cfe_power         lanes
  cfe_peak          lanes
  cfe_sram_256x32   lanes
  cfe_window        central
  cfe_sram_512x64   central
  cfe_aligner       central
  cfe_code_gen      central
  cfe_despreader    central
  cfe_partial_store central
  cfe_bist          south
  cfe_reset_sync    south
}

# Registers that leave their unit's band: the gathered row and its write go to the window macros,
# and the partial buffers' read side (capture flags, selected data, broadcast) feeds the lanes. The
# BIST's compare registers (the pattern, the read flags and the fail flags) go to the central
# channel, where the window rows' pins face and which lies nearest the small row: from the south
# band, the pattern reached the small row's compare and came back across the whole die in one
# cycle, and bist_fail[5] missed by 1.85 ns at sign-off (run r09).
set register_bands {
  cfe_bist          pattern_captured central
  cfe_bist          read_captured    central
  cfe_bist          bist_fail        central
  cfe_sample_in     row_data  central
  cfe_sample_in     write_row central
  cfe_sample_in     u_gate_row.u_cell central
  cfe_sample_in     u_gate_write_row.u_cell central
  cfe_partial_store macro_*   lanes
  cfe_partial_store data_*    lanes
  cfe_partial_store lane_*    lanes
  cfe_partial_store broadcast lanes
  cfe_partial_store u_gate_broadcast.u_cell lanes
}

# The stall copies are one per placement region by design, so each follows its own loads.
set free_registers {g_stall.copy}

set band_names {north lanes central south}

# Unit instances from the synthesized hierarchy: build/cfe/1_units.txt, one path and module a line
proc read_units {} {
  global build_dir
  set units {}
  set file [open $build_dir/1_units.txt]
  while {[gets $file line] >= 0} {
    if {[llength $line] != 2} {
      utl::error FLW 40 "unreadable line in 1_units.txt: $line"
    }
    dict set units {*}$line
  }
  close $file
  if {[dict size $units] == 0} {
    utl::error FLW 41 "1_units.txt lists no units"
  }
  return $units
}

# The band of a register or clock gate, from its unit and its name without indices, or "" for a
# free one
proc register_band {module register} {
  global unit_bands register_bands free_registers
  if {$register in $free_registers} {
    return ""
  }
  foreach {owner pattern band} $register_bands {
    if {$owner eq $module && [string match $pattern $register]} {
      return $band
    }
  }
  return [dict get $unit_bands $module]
}

# Labels every standard cell with a band. Cells named within a unit take its band, and so do the
# macros. The rest (gates from logic synthesis, repair buffers, the stall copies) take, wave by wave
# outwards from the labelled cells, the band that most of their labelled neighbours have. Clock nets
# and nets of more than 32 pins carry no label, because they would spread one band over the die.
proc label_cells {} {
  global unit_bands band_names
  set units {}
  dict for {path module} [read_units] {
    if {[dict exists $unit_bands $module]} {
      dict set units $path $module
    }
  }
  foreach module [dict keys $unit_bands] {
    if {$module ni [dict values $units]} {
      utl::error FLW 42 "no instance of $module in the hierarchy"
    }
  }
  set block [ord::get_db_block]
  array set band {}
  set frontier {}
  set seeds {}
  set cells {}
  foreach inst [$block getInsts] {
    set macro [[$inst getMaster] isBlock]
    if {!$macro} {
      lappend cells $inst
    }
    set name [string map {\\ {}} [$inst getName]]
    set path [lindex [split $name .] 0]
    if {[regexp {^g_\w+\[\d+\]$} $path]} {
      set path [join [lrange [split $name .] 0 1] .]
    }
    if {[dict exists $units $path]} {
      set register [string range $name [expr {[string length $path] + 1}] end]
      regsub -all {\[\d+\]} [lindex [split $register \$] 0] {} register
      set label [expr {$macro ? [dict get $unit_bands [dict get $units $path]] : [register_band [dict get $units $path] $register]}]
        if {$label ne ""} {
        set band($inst) $label
        lappend frontier $inst
        lappend seeds $inst
      }
    }
  }

  set wave 0
  while {[llength $frontier]} {
    incr wave
    array unset votes
    array set votes {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        set pins [$net getITerms]
        if {[llength $pins] > 32} continue
        foreach other $pins {
          set neighbour [$other getInst]
          if {[info exists band($neighbour)]} continue
          if {[[$other getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
          incr votes($neighbour,$band($inst))
        }
      }
    }
    # A tie goes to the band named first, so that the labels do not depend on the order of the
    # votes, which follows the cells' addresses.
    set best {}
    foreach key [array names votes] {
      lassign [split $key ,] neighbour label
      if {[dict exists $best $neighbour]} {
        lassign [dict get $best $neighbour] leader most
        if {$votes($key) < $most || ($votes($key) == $most
            && [lsearch $band_names $label] > [lsearch $band_names $leader])} continue
      }
      dict set best $neighbour [list $label $votes($key)]
    }
    set frontier {}
    dict for {neighbour choice} $best {
      set band($neighbour) [lindex $choice 0]
      lappend frontier $neighbour
    }
  }

  # Cells left over sit on wide nets only, or drive a port: the majority over every net, or the
  # port's edge
  set die_middle [expr {[[$block getDieArea] yCenter]}]
  foreach inst $cells {
    if {[info exists band($inst)]} continue
    array unset votes
    array set votes {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[info exists band($neighbour)]} {
          incr votes($band($neighbour))
        }
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
          incr votes([expr {$y > $die_middle ? "north" : "south"}])
        }
      }
    }
    set most 0
    foreach label [lsort [array names votes]] {
      if {$votes($label) > $most} {
        set band($inst) $label
        set most $votes($label)
      }
    }
  }

  # Fewer crossings: a gate moves to another band wherever that leaves fewer of its nets spanning
  # two bands, pass by pass. Waves from both ends of a chain of gates can meet more than once, and
  # the chain then crosses a macro row at each meeting (a comparator in u_peak crossed the small
  # row six times, and its path missed by 2.2 ns after global routing, run r06).
  array set fixed {}
  array set count {}
  array set nets_of {}
  array set insts_of {}
  foreach inst [$block getInsts] {
    if {![info exists band($inst)]} continue
    set nets_of($inst) {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      lappend nets_of($inst) $net
      lappend insts_of($net) $inst
      incr count($net,$band($inst))
    }
  }
  foreach inst $seeds {
    set fixed($inst) 1
  }
  set moves 0
  for {set pass 1} {$pass <= 8} {incr pass} {
    set moved 0
    foreach inst $cells {
      if {[info exists fixed($inst)] || ![info exists band($inst)]} continue
      set from $band($inst)
      set best ""
      set best_gain 0
      foreach to $band_names {
        if {$to eq $from} continue
        set gain 0
        foreach net $nets_of($inst) {
          set before 0
          set after 0
          foreach name $band_names {
            set here [expr {[info exists count($net,$name)] ? $count($net,$name) : 0}]
            incr before [expr {$here > 0}]
            if {$name eq $from} {
              incr here -1
            } elseif {$name eq $to} {
              incr here
            }
            incr after [expr {$here > 0}]
          }
          incr gain [expr {($before > 1) - ($after > 1)}]
        }
        if {$gain > $best_gain} {
          set best $to
          set best_gain $gain
        }
      }
      if {$best ne ""} {
        foreach net $nets_of($inst) {
          incr count($net,$from) -1
          incr count($net,$best)
        }
        set band($inst) $best
        incr moved
      }
    }
    incr moves $moved
    if {!$moved} break
  }

  # Then whole groups: the connected gates of one band, over nets of at most 33 pins, move together
  # where that leaves fewer nets spanning two bands. A chain whose gates drive registers in two
  # bands along its length stays split under single moves.
  for {set round 1} {$round <= 4} {incr round} {
    array unset grouped
    array set grouped {}
    set moved 0
    foreach seed $cells {
      if {[info exists fixed($seed)] || [info exists grouped($seed)] || ![info exists band($seed)]} continue
      set from $band($seed)
      set members [list $seed]
      set grouped($seed) 1
      set queue [list $seed]
      while {[llength $queue]} {
        set queue [lassign $queue cell]
        foreach net $nets_of($cell) {
          if {[llength $insts_of($net)] > 33} continue
          foreach other $insts_of($net) {
            if {[info exists grouped($other)] || [info exists fixed($other)] || $band($other) ne $from} continue
            set grouped($other) 1
            lappend members $other
            lappend queue $other
          }
        }
      }
      array unset pins_in
      array set pins_in {}
      foreach cell $members {
        foreach net $nets_of($cell) {
          incr pins_in($net)
        }
      }
      set best ""
      set best_gain 0
      foreach to $band_names {
        if {$to eq $from} continue
        set gain 0
        foreach net [array names pins_in] {
          set before 0
          set after 0
          foreach name $band_names {
            set here [expr {[info exists count($net,$name)] ? $count($net,$name) : 0}]
            incr before [expr {$here > 0}]
            if {$name eq $from} {
              incr here -$pins_in($net)
            } elseif {$name eq $to} {
              incr here $pins_in($net)
            }
            incr after [expr {$here > 0}]
          }
          incr gain [expr {($before > 1) - ($after > 1)}]
        }
        if {$gain > $best_gain} {
          set best $to
          set best_gain $gain
        }
      }
      if {$best ne ""} {
        foreach net [array names pins_in] {
          incr count($net,$from) -$pins_in($net)
          incr count($net,$best) $pins_in($net)
        }
        foreach cell $members {
          set band($cell) $best
        }
        incr moved [llength $members]
      }
    }
    incr moves $moved
    if {!$moved} break
  }

  set labels {}
  set unreached 0
  foreach inst $cells {
    if {[info exists band($inst)]} {
      dict set labels $inst $band($inst)
    } else {
      incr unreached
    }
  }
  puts "band labels: [dict size $labels] cells in $wave waves, $moves moved, $unreached unreached"
  return [list $labels $unreached]
}

# Band rectangles in DBU, between the macro rows' halos, from the placed macros
proc band_boxes {} {
  global macro_halo
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set halo [expr {round($macro_halo * $dbu)}]
  set rows {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set key [$box yMin]
    if {[dict exists $rows $key]} continue
    dict set rows $key [list [$box yMin] [$box yMax]]
  }
  set rows [lsort -integer -index 0 [dict values $rows]]
  if {[llength $rows] != 3} {
    utl::error FLW 43 "expected three macro rows, found [llength $rows]"
  }
  lassign $rows row_b row_a small
  set edges [list [$core yMin] [expr {[lindex $row_b 0] - $halo}] [expr {[lindex $row_b 1] + $halo}] \
    [expr {[lindex $row_a 0] - $halo}] [expr {[lindex $row_a 1] + $halo}] [expr {[lindex $small 0] - $halo}] \
    [expr {[lindex $small 1] + $halo}] [$core yMax]]
  set boxes {}
  foreach name {south central lanes north} {low high} {0 1 2 3 4 5 6 7} {
    dict set boxes $name [list [$core xMin] [lindex $edges $low] [$core xMax] [lindex $edges $high]]
  }
  return $boxes
}

# Padded cell area against each band's area
proc report_band_density {labels boxes} {
  global band_names
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach band $band_names {
    set area($band) 0.0
  }
  dict for {inst band} $labels {
    set master [$inst getMaster]
    set area($band) [expr {$area($band) + ([$master getWidth] + 0.96 * $dbu) * [$master getHeight]}]
  }
  set densest 0.0
  foreach band $band_names {
    lassign [dict get $boxes $band] x0 y0 x1 y1
    set density [expr {$area($band) / (double($x1 - $x0) * ($y1 - $y0))}]
    set densest [expr {max($densest, $density)}]
    puts [format "band %-8s %5.1f um high, padded cells at %.2f of its area" $band \
      [expr {($y1 - $y0) / double($dbu)}] $density]
  }
  return $densest
}

# Share of each unit's registers and clock gates, and of each band's labelled cells, that lie in the
# band. Returns each unit's band, registers and gates inside, and their count.
proc report_band_shares {labels boxes} {
  global unit_bands
  set inside_box [list apply {{box inst} {
    lassign $box x0 y0 x1 y1
    set bbox [$inst getBBox]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    return [expr {$y >= $y0 && $y <= $y1}]
  }}]
  set units {}
  dict for {path module} [read_units] {
    if {[dict exists $unit_bands $module]} {
      dict set units $path $module
    }
  }
  array set named {}
  array set named_in {}
  foreach inst [[ord::get_db_block] getInsts] {
    # Registers and clock gates only: repair names a tie cell after the register that it feeds.
    if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} continue
    set name [string map {\\ {}} [$inst getName]]
    set path [lindex [split $name .] 0]
    if {[regexp {^g_\w+\[\d+\]$} $path]} {
      set path [join [lrange [split $name .] 0 1] .]
    }
    if {![dict exists $units $path]} continue
    set register [string range $name [expr {[string length $path] + 1}] end]
    regsub -all {\[\d+\]} [lindex [split $register \$] 0] {} register
    set band [register_band [dict get $units $path] $register]
    if {$band eq ""} continue
    incr named($path)
    if {[{*}$inside_box [dict get $boxes $band] $inst]} {
      incr named_in($path)
    }
  }
  set shares {}
  foreach path [lsort [array names named]] {
    set inside [expr {[info exists named_in($path)] ? $named_in($path) : 0}]
    set band [register_band [dict get $units $path] ""]
    dict set shares $path [list $band $inside $named($path)]
    puts [format "unit %-30s %-8s %5d of %5d registers and gates in band (%.1f%%)" $path $band \
      $inside $named($path) [expr {100.0 * $inside / $named($path)}]]
  }
  array set total {}
  array set total_in {}
  dict for {inst band} $labels {
    incr total($band)
    if {[{*}$inside_box [dict get $boxes $band] $inst]} {
      incr total_in($band)
    }
  }
  foreach band [lsort [array names total]] {
    set inside [expr {[info exists total_in($band)] ? $total_in($band) : 0}]
    puts [format "band %-8s %6d of %6d labelled cells inside (%.1f%%)" $band $inside $total($band) \
      [expr {100.0 * $inside / $total($band)}]]
  }
  return $shares
}

# Nets that cross each macro row, against the vertical tracks (Metal2 and Metal4) of its gaps
proc report_crossings {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set tracks_per_dbu [expr {1.0 / [[$tech findLayer Metal2] getPitch] + 1.0 / [[$tech findLayer Metal4] getPitch]}]
  set rows {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend rows [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
  }
  foreach span [lsort -integer -index 0 -decreasing [dict keys $rows]] name {small_row window_row_a window_row_b} {
    lassign $span y0 y1
    set gap 0
    set x [$core xMin]
    foreach macro [lsort -integer -index 0 [dict get $rows $span]] {
      set gap [expr {$gap + [lindex $macro 0] - $x}]
      set x [lindex $macro 1]
    }
    set gap [expr {$gap + [$core xMax] - $x}]
    set crossing 0
    foreach net [$block getNets] {
      if {[$net isSpecial]} continue
      set low 0
      set high 0
      foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        if {[$box yMax] <= $y0} {
          set low 1
        } elseif {[$box yMin] >= $y1} {
          set high 1
        }
      }
      if {$low && $high} {
        incr crossing
      }
    }
    puts [format "crossings %-12s %5d nets, %5d tracks in %.0f um of gaps" $name $crossing \
      [expr {int($gap * $tracks_per_dbu)}] [expr {$gap / double($dbu)}]]
  }
}

# A band that its cells fill to less than half the target density gets a region only as wide as
# they need at that density, centred on the die: the placer takes a region whose overflow starts
# below 20% and then rises, as the other regions spread, for a diverging one (GPL-0307).
proc region_boxes {labels boxes density} {
  global band_names
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set middle [[[ord::get_db_block] getDieArea] xCenter]
  foreach band $band_names {
    set area($band) 0.0
  }
  dict for {inst band} $labels {
    set master [$inst getMaster]
    set area($band) [expr {$area($band) + ([$master getWidth] + 0.96 * $dbu) * [$master getHeight]}]
  }
  set regions {}
  foreach band $band_names {
    lassign [dict get $boxes $band] x0 y0 x1 y1
    if {$area($band) < 0.5 * $density * ($x1 - $x0) * ($y1 - $y0)} {
      set half [expr {round($area($band) / ($density * ($y1 - $y0)) / 2)}]
      set x0 [expr {max($x0, $middle - $half)}]
      set x1 [expr {min($x1, $middle + $half)}]
      puts [format "band %-8s region narrowed to %.1f um" $band [expr {($x1 - $x0) / double($dbu)}]]
    }
    dict set regions $band [list $x0 $y0 $x1 $y1]
  }
  return $regions
}
