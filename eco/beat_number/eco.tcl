# Release 1.4 in metal: the beat sequence number on three spare modules of release 1.3's final layout

source flow/settings.tcl

set start_odb [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "build/cfe/8_final.odb"}]
set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/eco"}]
file mkdir $eco_dir
set report [open $eco_dir/eco_edit.txt w]

proc note {line} {
  global report
  puts $line
  puts $report $line
}

# Start database
# The change is judged against the database that make rebuilds from release 1.3's scripts, so that
# database must be release 1.3's own (run r32), byte for byte.
set release_md5 77f22f2319e0b94eb5085f2f47c401f0
set md5 [lindex [exec md5sum $start_odb] 0]
if {$md5 ne $release_md5} {
  utl::error FLW 111 "$start_odb has MD5 $md5, release 1.3's is $release_md5: the rebuild differs, so no ECO"
}
note "start $start_odb, MD5 $md5 (release 1.3, run r32)"

set ::clock_tree_built 1
load_stage $start_odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [format %.1f [expr {double($value) / $dbu}]]
}

proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 112 "no instance $name"
  }
  return $inst
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Manhattan distance from a pin to the nearest pin of a net, spare pins aside, so that a flop
# already joined to a net does not draw the next one along
proc reach {iterm net} {
  lassign [pin_location $iterm] x y
  set best ""
  foreach other [$net getITerms] {
    if {[string match spare_* [[$other getInst] getName]]} continue
    lassign [pin_location $other] ox oy
    set distance [expr {abs($x - $ox) + abs($y - $oy)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Spare modules
# The result unit sits in the lanes band and its pins on the north edge, across the small SRAM row,
# whose macros block Metal1 to Metal4. Its head registers, the res_valid register and the first gate
# on res_ready lie at the band's north-east, around (1550..1650, 1170..1200) um, and the other result
# bits cross the row in its east gap (1142 to 1403 um) to their port buffers. The counter therefore
# goes on the south side: lanes_27, the result unit's own module, takes the delivery term and bit 0
# next to its inputs, and lanes_21 and lanes_24 take bits 1 and 2 on the way to the gap, so that
# only the three port nets cross the row. On the north side the two taps would run about 400 um
# back from the east end of the north band, and the gap module smallrow_1 is a single module.
source eco/beat_number/gap_tracks.tcl
note [gap_tracks]
set modules {lanes_27 lanes_21 lanes_24}
set functions {flop buf nand2_0 nand2_1 inv_0 inv_1 nor2_0 nor2_1 xor2 aoi21 mux2 tielo_0 tielo_1 tielo_2 tielo_3 tiehi}
set row_bottom ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_grid* [$inst getName]]} {
    set row_bottom [[$inst getBBox] yMin]
  }
}
foreach module $modules {
  foreach function $functions {
    set inst [instance spare_${module}_$function]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
      utl::error FLW 113 "[$inst getName] is not placed"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_${module}_tie*_net [$net getName]])} {
        utl::error FLW 114 "[$inst getName]/[[$iterm getMTerm] getName] is not tied in its module: the module is in use"
      }
      if {[$iterm isOutputSignal] && $net ne "NULL" && ![string match spare_* [$net getName]]} {
        utl::error FLW 115 "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]: the module is in use"
      }
    }
  }
  lassign [[instance spare_${module}_flop] getLocation] x y
  if {$y >= $row_bottom} {
    utl::error FLW 116 "module $module is not south of the small SRAM row"
  }
  note "module $module: free, flop at ([um $x], [um $y]) um"
}

# Taps
# res_valid is taken on its register's net, ahead of its port buffer. res_ready is taken where the
# result unit's logic takes it, past its port buffer and any delay cells that hold repair put there,
# so the new paths get the same hold as the old ones.
set valid_buffer [[driver_of [[$block findBTerm res_valid] getNet]] getInst]
set valid_net [[$valid_buffer findITerm A] getNet]
set valid_register [[driver_of $valid_net] getInst]
if {![string match u_result.res_valid* [$valid_register getName]]} {
  utl::error FLW 117 "res_valid's port buffer is not fed by the result unit's register"
}
set ready_net [[$block findBTerm res_ready] getNet]
while {1} {
  set loads [loads_of $ready_net]
  set through [lsearch -all -inline -regexp [lmap iterm $loads {[[$iterm getInst] getMaster] getName}] {^sg13g2_(buf|dlygate)}]
  if {[llength $loads] != 1 || ![llength $through]} break
  set ready_net [[[lindex $loads 0] getInst] findITerm X]
  set ready_net [$ready_net getNet]
}
if {$ready_net eq [[$block findBTerm res_ready] getNet]} {
  utl::error FLW 118 "res_ready's port net would carry the tap"
}
note "tap res_valid: [$valid_net getName] ([llength [loads_of $valid_net]] loads), driven by [$valid_register getName]"
note "tap res_ready: [$ready_net getName] ([llength [loads_of $ready_net]] loads), driven by [[[driver_of $ready_net] getInst] getName]"

# Clock leaves
# Only leaves of the free clock serve: a lone BAD_PACKET beat is delivered with every clock enable of
# the result unit low. A leaf is free when no clock gate lies between it and the clk port. A leaf
# must also clock flops only: the leaves that feed clock gates sit a level or more higher in the
# tree, and on one of them (clknet_leaf_7_clk_band_lanes) the flops of bits 1 and 2 were clocked
# 0.3 ns early and missed hold at res_data[15:14] by up to 0.06 ns at the fast corner.
proc clock_path {net} {
  set path {}
  while {[set driver [driver_of $net]] ne ""} {
    set inst [$driver getInst]
    lappend path [[$inst getMaster] getName]
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      return ""
    }
    set net $input
  }
  if {[lsearch [lmap bterm [$net getBTerms] {$bterm getName}] clk] < 0} {
    return ""
  }
  return $path
}

set clock_leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set sinks 0
  set gates 0
  foreach iterm [loads_of $net] {
    set master [[$iterm getInst] getMaster]
    if {[string match *gcp* [$master getName]]} {
      incr gates
    } elseif {[$master isSequential]} {
      incr sinks
    }
  }
  if {$sinks == 0 || $gates > 0} continue
  set path [clock_path $net]
  if {$path eq "" || [lsearch -regexp $path {gcp}] >= 0} continue
  lappend clock_leaves $net
}
note "free clock leaves: [llength $clock_leaves]"

# Reset nets
# The clears come from nets that carry the result unit's own reset, the one on its res_valid
# register, traced up through buffers to the same source.
proc reset_source {net} {
  while {[set driver [driver_of $net]] ne ""} {
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

set result_reset [reset_source [[$valid_register findITerm RESET_B] getNet]]
set reset_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set clears 0
  foreach iterm [loads_of $net] {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      incr clears
    }
  }
  if {$clears == 0 || [string match spare_* [$net getName]]} continue
  if {[reset_source $net] ne $result_reset} continue
  lappend reset_nets $net
}
note "result unit's reset: [$result_reset getName], [llength $reset_nets] nets of its tree"

# Nearest net with room for one more load under the fanout limit of 8, antenna diodes counted
set fanout_limit 8
proc nearest_with_room {iterm nets} {
  global fanout_limit
  set best ""
  foreach net $nets {
    if {[llength [loads_of $net]] >= $fanout_limit} continue
    set distance [reach $iterm $net]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  if {$best eq ""} {
    utl::error FLW 119 "no net with room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $best
}

# Netlist edit
# Spare cells, their tie nets and the nets they join are released from dont_touch for the edit and
# kept again after it.
set changed_nets {}
set cut_nets {}
proc mark {net} {
  global changed_nets
  if {[lsearch -exact $changed_nets $net] < 0} {
    lappend changed_nets $net
  }
}

proc move_pin {inst_name pin net} {
  global cut_nets
  set iterm [[instance $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    mark $old
    lappend cut_nets $old
  }
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  mark $net
  dict lappend ::added_pins $net "$inst_name/$pin"
}
set added_pins [dict create]

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    utl::error FLW 120 "cannot create net $name"
  }
  $net setSigType SIGNAL
  return $net
}

# Cells by role
# Bit 0 toggles on a delivery, bit 1 on a delivery with bit 0 high, bit 2 on one with bits 0 and 1
# high. Each module ANDs its carry-in with its bit (nand2 and inverter) and XORs the carry into the
# flop's next state. On r32's database the output pins of lanes_27's xor2 and lanes_21's inv_0 lie
# under Metal2 wires of other nets, which the router must leave in place, and it ended with shorts
# there. lanes_27 therefore makes its XOR with the mux2, selecting the delivery term or its
# complement by bit 0, and lanes_21 uses inv_1.
set roles {
  lanes_27 {flop flop buf buf and nand2_0 inverter inv_0 toggle mux2}
  lanes_21 {flop flop buf buf and nand2_0 inverter inv_1 toggle xor2}
  lanes_24 {flop flop buf buf and nand2_0 inverter inv_0 toggle xor2}
}
proc cell {module role} {
  global roles
  return spare_${module}_[dict get $roles $module $role]
}

set used_cells {}
foreach module $modules {
  foreach role {flop buf and inverter toggle} {
    set inst [instance [cell $module $role]]
    $inst setDoNotTouch 0
    lappend used_cells [$inst getName]
  }
}

set count_nets {}
foreach bit {0 1 2} {
  lappend count_nets [new_net "u_result.beat_number\\\[$bit\\\]"]
}
lassign $modules first second third
set delivery_n [new_net beat_number_delivery_n]
set delivery [new_net beat_number_delivery]
move_pin [cell $first and] A $valid_net
move_pin [cell $first and] B $ready_net
move_pin [cell $first and] Y $delivery_n
move_pin [cell $first inverter] A $delivery_n
move_pin [cell $first inverter] Y $delivery

set carry $delivery
foreach module $modules bit {0 1 2} {
  set count [lindex $count_nets $bit]
  set next [new_net beat_number_next$bit]
  if {$bit == 0} {
    move_pin [cell $module toggle] A0 $delivery
    move_pin [cell $module toggle] A1 $delivery_n
    move_pin [cell $module toggle] S $count
    move_pin [cell $module toggle] X $next
  } else {
    set carry_n [new_net beat_number_carry${bit}_n]
    set carry_next [new_net beat_number_carry$bit]
    move_pin [cell $module and] A $carry
    move_pin [cell $module and] B [lindex $count_nets [expr {$bit - 1}]]
    move_pin [cell $module and] Y $carry_n
    move_pin [cell $module inverter] A $carry_n
    move_pin [cell $module inverter] Y $carry_next
    set carry $carry_next
    move_pin [cell $module toggle] A $count
    move_pin [cell $module toggle] B $carry
    move_pin [cell $module toggle] X $next
  }
  move_pin [cell $module flop] D $next
  move_pin [cell $module flop] Q $count
}

# Clocks and clears
foreach module $modules {
  set flop [cell $module flop]
  set clock_pin [[instance $flop] findITerm CLK]
  lassign [nearest_with_room $clock_pin $clock_leaves] leaf distance
  set before [llength [loads_of $leaf]]
  move_pin $flop CLK $leaf
  note "clock $flop: leaf [$leaf getName], [um $distance] um away, loads $before -> [llength [loads_of $leaf]]"

  set clear_pin [[instance $flop] findITerm RESET_B]
  lassign [nearest_with_room $clear_pin $reset_nets] clear distance
  set before [llength [loads_of $clear]]
  move_pin $flop RESET_B $clear
  note "clear $flop: net [$clear getName], [um $distance] um away, loads $before -> [llength [loads_of $clear]]"
}

# Output pins
set released_ties {}
# Each pin gets its module's buf_4 alone on the port net. The tie cell that held the pin low stays
# where it is with its output unconnected, because removing it would change the base layers.
foreach module $modules bit {13 14 15} count $count_nets {
  set port_net [[$block findBTerm "res_data\[$bit\]"] getNet]
  set tie [driver_of $port_net]
  if {$tie eq "" || ![string match sg13g2_tielo [[[$tie getInst] getMaster] getName]]} {
    utl::error FLW 121 "res_data\[$bit\] is not held by a tie cell"
  }
  $port_net setDoNotTouch 0
  $tie disconnect
  mark $port_net
  lappend cut_nets $port_net
  note "res_data\[$bit\]: tie cell [[$tie getInst] getName] disconnected, kept in place"
  lappend released_ties [[$tie getInst] getName]
  move_pin [cell $module buf] A $count
  move_pin [cell $module buf] X $port_net
}

# Scan
# The three flops stay out of the chains. The chains, their lengths and the scan description
# handed over with release 1.3 are then unchanged, so the top's test patterns still hold. Their
# scan input and enable stay tied low in their modules.
set scanned 0
set unscanned {}
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SCD]
  if {$scan_input eq "NULL" || ([string match spare_* [$inst getName]] && [$inst getName] ni $used_cells)} continue
  set driver [driver_of [$scan_input getNet]]
  if {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    lappend unscanned [$inst getName]
  } else {
    incr scanned
  }
}
note "scan: $scanned flops in the chains, [llength $unscanned] outside them ([join $unscanned { }])"

foreach name $used_cells {
  [instance $name] setDoNotTouch 1
}
foreach net $changed_nets {
  if {[string match spare_*_net [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Wires
# A changed net loses its wire, and the routing step lays it again on Metal2 to Metal4. A net that
# only gained loads and whose wire uses a layer that must not change keeps its wire instead, and the
# routing step adds a branch to it: the res_valid register's net runs partly on Metal5.
proc fixed_layers {net} {
  set layers {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
      if {$layer ni {Metal1 Metal2 Metal3 Metal4} && $layer ni $layers} {
        lappend layers $layer
      }
    }
  }
  return $layers
}

set names {}
set extended {}
foreach net $changed_nets {
  lappend names [$net getName]
  if {[$net getWire] eq "NULL"} continue
  if {[lsearch -exact $cut_nets $net] < 0 && [llength [fixed_layers $net]]} {
    lappend extended [concat [list [$net getName]] [dict get $added_pins $net]]
  } else {
    odb::dbWire_destroy [$net getWire]
  }
}
note "nets extended, their wires kept: [join [lsort [lmap line $extended {lindex $line 0}]] { }]"
foreach {file items} [list changed_nets.txt $names spares_used.txt $used_cells ties_released.txt $released_ties] {
  set channel [open $eco_dir/$file w]
  puts $channel [join [lsort $items] \n]
  close $channel
}
set channel [open $eco_dir/extended_nets.txt w]
foreach line [lsort -index 0 $extended] {
  puts $channel [join $line " "]
}
close $channel
note "spare cells used: [join $used_cells { }]"
note "changed nets ([llength $names]): [join [lsort $names] { }]"

check_constraints
write_db $eco_dir/eco_edit.odb
close $report
