# Floorplan: outline from the synthesized area, SRAM rows, halos and pins

source flow/settings.tcl

read_technology
read_libraries
read_verilog $build_dir/1_synth.v
link_design cfe
set_parasitics
read_constraints

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Netlist clean-up
# ABC's buffers go, so that placement and repair buffer from real wire lengths.
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 5 $library/$cell/$port
}
remove_buffers
puts "clock gates: [count_clock_gates]"

# Outline
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] != 7} {
  utl::error FLW 10 "expected seven SRAM macros, found [llength $macros]"
}

# The die is 1.3:1 and the core, inside the ring margin, gets the target utilization:
# (1.3 h - 2 m)(h - 2 m) = area, solved for the die height h.
set core_target [expr {($cell_area + $macro_area) / $target_utilization}]
set m $core_margin
set qa $aspect_ratio
set qb [expr {-2.0 * $m * ($aspect_ratio + 1.0)}]
set qc [expr {4.0 * $m * $m - $core_target}]
set die_height [expr {(-$qb + sqrt($qb * $qb - 4.0 * $qa * $qc)) / (2.0 * $qa)}]
set die_width [expr {$aspect_ratio * $die_height}]

# The outline goal of the sign-off limits (die_area_um2) caps the die: the RTL without the result
# queue's holding register synthesized 0.5% larger than the RTL that the goal was derived from, and
# its derived die of 2,687,028 um2 missed the goal (run r09). The core then starts a little above
# the target utilization.
proc outline_goal {file} {
  set in [open $file r]
  set text [read $in]
  close $in
  set goal ""
  foreach section [regexp -all -inline {\[\[goal\]\][^\[]*} $text] {
    if {[regexp {figure\s*=\s*"die_area_um2"} $section] && [regexp -line {^max\s*=\s*([0-9.]+)\s*$} $section -> max]} {
      set goal $max
    }
  }
  if {$goal eq ""} {
    utl::error FLW 11 "no die_area_um2 goal with a max in $file"
  }
  return $goal
}
set die_goal [outline_goal signoff/cfe.limits.toml]
set derived_area [expr {$die_width * $die_height}]
if {$derived_area > $die_goal} {
  set die_height [expr {floor(sqrt($die_goal / $aspect_ratio) * 100) / 100.0}]
  set die_width [expr {floor($aspect_ratio * $die_height * 100) / 100.0}]
  puts [format "outline: derived %.0f um2 over the goal %.0f um2, capped at %.2f x %.2f um" \
    $derived_area $die_goal $die_width $die_height]
}

# The core's corners snap inwards to the site grid, which leaves at least the margin for the ring.
set site_width 0.48
set row_height 3.78
set die_width [expr {floor($die_width * 100) / 100.0}]
set die_height [expr {floor($die_height * 100) / 100.0}]
set core_left [expr {ceil($m / $site_width) * $site_width}]
set core_bottom [expr {ceil($m / $row_height) * $row_height}]
set core_width [expr {floor(($die_width - $m - $core_left) / $site_width) * $site_width}]
set core_height [expr {floor(($die_height - $m - $core_bottom) / $row_height) * $row_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom [expr {$core_left + $core_width}] [expr {$core_bottom + $core_height}]]

puts [format "cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, die %.1f x %.1f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macros by role
proc macros_matching {macros master pattern} {
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set windows [macros_matching $macros RM_IHPSG13_1P_512x64_c2_bm_bist *win*]
set partials [macros_matching $macros RM_IHPSG13_1P_256x32_c2_bm_bist *part*]
set grids [macros_matching $macros RM_IHPSG13_1P_256x32_c2_bm_bist *grid*]
if {[llength $windows] != 4 || [llength $partials] != 2 || [llength $grids] != 1} {
  utl::error FLW 11 "macros do not match the plan: [llength $windows] window, [llength $partials] partial, [llength $grids] grid"
}
set window_width [expr {[[[lindex $windows 0] getMaster] getWidth] / double($dbu)}]
set window_height [expr {[[[lindex $windows 0] getMaster] getHeight] / double($dbu)}]
set small_width [expr {[[[lindex $grids 0] getMaster] getWidth] / double($dbu)}]
set small_height [expr {[[[lindex $grids 0] getMaster] getHeight] / double($dbu)}]

# Bands, north to south
# The four logic bands share what the macro rows and their halos leave in proportion to the padded
# area of the cells that each holds, weighted for the central channel's wires (below). The north
# and south bands keep at least a floor, because they carry the pin registers and the wires to the
# edges, and the south band also the clock entry and the BIST wires to all seven macros. With
# fixed proportions (70 : 300 : 265 : 35) the lanes band stood at 80% against 61% in the central
# channel, and two lanes spilled across window row A.
source flow/bands.tcl
set padded_site [expr {2 * 0.48}]
lassign [label_cells] labels unreached
foreach band $band_names {
  set band_area($band) 0.0
}
dict for {inst band} $labels {
  set master [$inst getMaster]
  set band_area($band) [expr {$band_area($band) + ([$master getWidth] / double($dbu) + $padded_site) \
    * [$master getHeight] / double($dbu)}]
}
# Routing weight
# The central channel carries more wire per cell than the other bands: the window bus runs its
# whole width to the eight despreaders, and the window rows' pins face it. On r12's routed database
# (run r16) it held 360 pF of estimated wire against the lanes band's 243 pF on 0.6
# times the cells, its tracks were 52% used on Metal3 and 49% on Metal5 against 37% and 10% in
# the lanes band (scripts/route_use.py), and its nets over 10 fF came out 1.14 times as long as
# the global route had them, the lanes band's 0.96 times (scripts/wire_gap.py): the detailed
# route went round its full tracks. Its cells count 1.2 times in the share, which gives it 30 um
# more height (a tenth more room for its wires) and leaves the lanes band at about the padded
# density that the central channel had (0.70 to 0.73). At 1.3 (42 um more), the lanes band's
# 0.75 set a target density of 0.80 for the whole placement (run r16's first trial).
foreach band $band_names {
  set band_weight($band) 1.0
}
set band_weight(central) 1.2
set halo $macro_halo
set logic_height [expr {$core_height - $small_height - 2 * $window_height - 6 * $halo}]
set floored {}
while 1 {
  set shared_height $logic_height
  set shared_area 0.0
  foreach band $band_names {
    if {$band in $floored} {
      set shared_height [expr {$shared_height - $band_floor}]
    } else {
      set shared_area [expr {$shared_area + $band_weight($band) * $band_area($band)}]
    }
  }
  set again 0
  foreach band $band_names {
    if {$band in $floored} {
      set band_height($band) $band_floor
      continue
    }
    set band_height($band) [expr {$shared_height * $band_weight($band) * $band_area($band) / $shared_area}]
    if {$band in {north south} && $band_height($band) < $band_floor} {
      lappend floored $band
      set again 1
    }
  }
  if {!$again} break
}
foreach band $band_names {
  puts [format "band %-8s %8.0f um2 of padded cells, weight %.2f, %6.1f um planned" $band $band_area($band) \
    $band_weight($band) $band_height($band)]
}
proc snap_row {y} {
  global core_bottom row_height
  return [expr {$core_bottom + round(($y - $core_bottom) / $row_height) * $row_height}]
}
set core_top [expr {$core_bottom + $core_height}]
set small_y [snap_row [expr {$core_top - $band_height(north) - $halo - $small_height}]]
set row_a_y [snap_row [expr {$small_y - $halo - $band_height(lanes) - $halo - $window_height}]]
set row_b_y [snap_row [expr {$core_bottom + $band_height(south) + $halo}]]
set central [expr {$row_a_y - $halo - ($row_b_y + $window_height + $halo)}]
foreach {band height} [list north [expr {$core_top - $small_y - $small_height - $halo}] \
    lanes [expr {$small_y - $halo - $row_a_y - $window_height - $halo}] \
    central $central south [expr {$row_b_y - $halo - $core_bottom}]] {
  puts [format "band %-8s %6.1f um" $band $height]
  if {$height < 20.0} {
    utl::error FLW 12 "band $band is only [format %.1f $height] um high"
  }
}

# Window rows
# Each side gap keeps a halo and the middle gap its planned minimum, and the three share what is
# left equally: the reset, scan enable and BIST trees from the south band cross row B beside the
# macros as well as in the middle.
set spare [expr {($core_width - 2 * $window_width - 2 * $halo - $min_window_gap) / 3.0}]
if {$spare < 0} {
  utl::error FLW 14 "window rows leave [format %.1f [expr {$core_width - 2 * $window_width}]] um beside the macros"
}
set side_gap [expr {$halo + $spare}]
set window_gap [expr {$min_window_gap + $spare}]
set small_gap [expr {($core_width - 3 * $small_width - 2 * $halo) / 2.0}]
proc place_sram {inst x y orient} {
  global dbu
  set x [expr {round($x / 0.48) * 0.48}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}
set west [expr {$core_left + $side_gap}]
set east [expr {$core_left + $core_width - $side_gap - $window_width}]
place_sram [lindex $windows 0] $west $row_a_y R0
place_sram [lindex $windows 1] $east $row_a_y R0
place_sram [lindex $windows 2] $west $row_b_y MX
place_sram [lindex $windows 3] $east $row_b_y MX
set x [expr {$core_left + $halo}]
foreach inst [concat $partials $grids] {
  place_sram $inst $x $small_y R0
  set x [expr {$x + $small_width + $small_gap}]
}

# Macro legality: inside the core, on the placement grid, apart from each other
set core [$block getCoreArea]
set grid_x [expr {round(0.48 * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    utl::error FLW 16 "[$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid_x || ([$box yMin] - [$core yMin]) % round($row_height * $dbu)} {
    utl::error FLW 17 "[$inst getName] is off the site and row grid"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    utl::error FLW 18 "[$inst getName] has orientation [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
      && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 19 "[$inst getName] overlaps [$other getName]"
    }
  }
}

# Gap capacity
# A gap carries north-south nets on Metal2 and Metal4 only, since over a macro just Metal5 is free.
set tracks_per_um [expr {1.0 / [[$tech findLayer Metal2] getPitch] + 1.0 / [[$tech findLayer Metal4] getPitch]}]
set tracks_per_um [expr {$tracks_per_um * $dbu}]
proc check_gap {name width crossings} {
  global tracks_per_um gap_track_use
  set tracks [expr {int($width * $tracks_per_um * $gap_track_use)}]
  puts [format "gap %-14s %6.1f um, %4d usable tracks, %4d planned crossings" $name $width $tracks $crossings]
  if {$tracks < $crossings} {
    utl::error FLW 13 "gap $name has $tracks usable tracks for $crossings crossings"
  }
}
check_gap window_middle $window_gap $window_row_crossings
check_gap window_sides [expr {2 * $side_gap}] $window_side_crossings
check_gap small_middle [expr {2 * $small_gap}] $small_row_crossings

# Halos: no rows within one halo of a macro, and a placement blockage over the same area, which
# global placement honours where it ignores rows
cut_rows -halo_width_x $halo -halo_width_y $halo
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {max([$box xMin] - $halo_dbu, [$core xMin])}] \
    [expr {max([$box yMin] - $halo_dbu, [$core yMin])}] [expr {min([$box xMax] + $halo_dbu, [$core xMax])}] \
    [expr {min([$box yMax] + $halo_dbu, [$core yMax])}]
}

# North pins, west to east, least significant bit first
proc bus_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set full [$bterm getName]
    if {$full eq $name} {
      lappend bits [list 0 $full]
    } elseif {[regexp {^(\w+)\[(\d+)\]$} $full -> base index] && $base eq $name} {
      lappend bits [list $index $full]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 15 "no port $name"
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}
set north_pins {}
foreach name {smp_data smp_valid smp_ready cmd_data cmd_last cmd_valid cmd_ready res_data res_valid res_ready} {
  set north_pins [concat $north_pins [bus_bits $name]]
}
set south_west {}
foreach name {rst_n scan_mode scan_en bist_en bist_sel bist_addr bist_data bist_men bist_wen bist_ren bist_fail} {
  set south_west [concat $south_west [bus_bits $name]]
}

proc place_edge {pins edge x_start x_end} {
  global die_width die_height pin_layer
  set count [llength $pins]
  set step [expr {($x_end - $x_start) / max($count, 1)}]
  set x [expr {$x_start + $step / 2.0}]
  foreach pin $pins {
    set snapped [expr {round($x / 0.48) * 0.48}]
    set y [expr {$edge eq "north" ? $die_height - 0.5 : 0.5}]
    place_pin -pin_name $pin -layer $pin_layer -location [list $snapped $y] -pin_size {0.24 1.0} -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}
set pin_margin [expr {$m + $halo}]
place_edge $north_pins north $pin_margin [expr {$die_width - $pin_margin}]
set middle [expr {$die_width / 2.0}]
place_pin -pin_name clk -layer $pin_layer -location [list [expr {round($middle / 0.48) * 0.48}] 0.5] \
  -pin_size {0.24 1.0} -force_to_die_boundary
place_edge $south_west south $pin_margin [expr {$middle - 40.0}]

# Report
foreach inst $macros {
  set box [$inst getBBox]
  puts [format "%-16s %-4s %8.2f %8.2f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "utilization %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

save_stage 2_floorplan
