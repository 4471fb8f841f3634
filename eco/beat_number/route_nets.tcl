# Detailed route of the changed nets of an edited database, every other wire held

set script [file normalize [info script]]
source [file join [file dirname $script] ../../flow/settings.tcl]
set_thread_count 4

# Edited database, changed net names (one a line), routed database (its DEF goes beside it) and
# scratch folder
set input $::env(ROUTE_INPUT)
set net_file $::env(ROUTE_NETS)
set output $::env(ROUTE_OUTPUT)
if {[info exists ::env(ROUTE_WORK)]} {
  set work $::env(ROUTE_WORK)
} else {
  set work [file rootname $output]_scratch
}
set step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "patch"}]

set bottom_layer $min_signal_layer
set top_layer Metal4
set allowed_layers {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4}

proc read_net_names {file} {
  set in [open $file r]
  set names {}
  foreach line [split [read $in] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend names $line
    }
  }
  close $in
  return $names
}

# Lines of a file as lists, comments and blank lines aside
proc read_net_lines {file} {
  set in [open $file r]
  set lines {}
  foreach line [split [read $in] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend lines $line
    }
  }
  close $in
  return $lines
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc find_changed_nets {names} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 90 "changed net $name is not in the design"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      utl::error FLW 91 "changed net $name is a supply or special net"
    }
    lappend nets $net
  }
  return $nets
}

proc terminal_count {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

# Metal of a net's wire as {layer xmin ymin xmax ymax}: segments, each via's own boxes, and the
# patches that the path iterator leaves out
proc wire_boxes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set boxes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach box [$via getBoxes] {
          lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      } else {
        lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach patch [wire_patches $wire] {
    lappend boxes $patch
  }
  return $boxes
}

# Patches (RECT entries) of a wire, each on the layer of the point before it
proc wire_patches {wire} {
  set patches {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set x 0
  set y 0
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
      set layer [[$decoder getLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lassign [$decoder getPoint] x y
      set layer [[[$decoder getTechVia] getTopLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      lassign [$decoder getPoint] x y
      set layer [[[$decoder getVia] getTopLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lassign [rect_deltas $wire [$decoder getJunctionId]] x1 y1 x2 y2
      lappend patches [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
  }
  return $patches
}

# A patch's corners, relative to the point before it, are its own entry and the three after it.
# The decoder's getRect returns them through reference arguments that Tcl cannot pass.
proc rect_deltas {wire index} {
  set deltas {}
  for {set i $index} {$i < $index + 4} {incr i} {
    lappend deltas [$wire getData $i]
  }
  return $deltas
}

# Layers outside Metal1 to Metal4 and Via1 to Via3 on a changed net
proc check_layers {nets} {
  global allowed_layers
  set bad 0
  foreach net $nets {
    set layers {}
    foreach box [wire_boxes $net] {
      set layer [lindex $box 0]
      if {$layer ni $allowed_layers && $layer ni $layers} {
        lappend layers $layer
      }
    }
    if {[llength $layers]} {
      puts "net [$net getName] uses [join $layers {, }]"
      incr bad
    }
  }
  return $bad
}

# Open changed nets: every pin shape and every metal box of the wire are joined where they touch
# on one layer, each via's boxes are joined with each other, and all pins must end in one group.
proc open_nets {nets} {
  set open 0
  foreach net $nets {
    if {[terminal_count $net] < 2} continue
    if {[$net getWire] eq "NULL"} {
      puts "net [$net getName] has no wire"
      incr open
      continue
    }
    set boxes {}
    set owner {}
    set index 0
    foreach iterm [$net getITerms] {
      foreach pair [$iterm getGeometries] {
        lassign $pair layer rect
        lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        lappend owner "pin$index"
      }
      incr index
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          lappend owner "pin$index"
        }
      }
      incr index
    }
    set pins [llength $boxes]
    foreach box [wire_boxes $net] {
      lappend boxes $box
      lappend owner wire
    }
    set count [llength $boxes]
    for {set i 0} {$i < $count} {incr i} {
      set parent($i) $i
    }
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $boxes $i] layer_a ax0 ay0 ax1 ay1
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $boxes $j] layer_b bx0 by0 bx1 by1
        if {$layer_a ne $layer_b || $ax1 < $bx0 || $bx1 < $ax0 || $ay1 < $by0 || $by1 < $ay0} continue
        union parent $i $j
      }
    }
    # the boxes of one via follow each other in wire_boxes, cut between its two metals
    for {set i $pins} {$i < $count - 2} {incr i} {
      set layer [lindex $boxes $i+1 0]
      if {[string match Via* $layer] || [string match TopVia* $layer]} {
        union parent $i [expr {$i + 1}]
        union parent [expr {$i + 1}] [expr {$i + 2}]
      }
    }
    # the shapes of one pin are one conductor
    set first [dict create]
    for {set i 0} {$i < $pins} {incr i} {
      set pin [lindex $owner $i]
      if {[dict exists $first $pin]} {
        union parent $i [dict get $first $pin]
      } else {
        dict set first $pin $i
      }
    }
    set groups {}
    dict for {pin i} $first {
      lappend groups [find parent $i]
    }
    set groups [llength [lsort -unique $groups]]
    if {$groups > 1} {
      puts "net [$net getName]: its [dict size $first] pins form $groups groups"
      incr open
    }
    array unset parent
  }
  return $open
}

proc find {array_name i} {
  upvar $array_name parent
  while {$parent($i) != $i} {
    set parent($i) $parent($parent($i))
    set i $parent($i)
  }
  return $i
}

proc union {array_name i j} {
  upvar $array_name parent
  set a [find parent $i]
  set b [find parent $j]
  if {$a != $b} {
    set parent($a) $b
  }
}

# A wire as encoder steps, which encode_steps lays again in another session or on another net
proc wire_steps {net} {
  set wire [$net getWire]
  set steps {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set rule ""
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
      $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set type [$decoder getWireType]
      set junction [expr {$op == $odb::dbWireDecoder_PATH ? "" : [$decoder getJunctionValue]}]
      if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
        $decoder next
        set rule [[[$decoder getRule] getNonDefaultRule] getName]
      }
    }
    if {$op == $odb::dbWireDecoder_PATH} {
      lappend steps [list path $layer $type $rule]
    } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
      lappend steps [list junction $junction $layer $type $rule]
    } elseif {$op == $odb::dbWireDecoder_SHORT} {
      lappend steps [list short $junction $layer $type $rule]
    } elseif {$op == $odb::dbWireDecoder_VWIRE} {
      lappend steps [list virtual $junction $layer $type $rule]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lappend steps [list point [$decoder getJunctionId] {*}[lrange [$decoder getPoint_ext] 0 2]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend steps [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      lappend steps [list via [$decoder getJunctionId] [[$decoder getVia] getName]]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lappend steps [list rect {*}[rect_deltas $wire [$decoder getJunctionId]]]
    } elseif {$op == $odb::dbWireDecoder_ITERM} {
      set iterm [$decoder getITerm]
      lappend steps [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    } elseif {$op == $odb::dbWireDecoder_BTERM} {
      lappend steps [list bterm [[$decoder getBTerm] getName]]
    } else {
      utl::error FLW 99 "net [$net getName]: unexpected wire step $op"
    }
  }
  return $steps
}

proc encode_steps {net parts} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set name [$net getName]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach steps $parts {
  set junctions [dict create]
  foreach entry $steps {
    set args [lassign $entry kind]
    switch $kind {
      path {
        lassign $args layer type rule
        if {$rule eq ""} {
          $encoder newPath [$tech findLayer $layer] $type
        } else {
          $encoder newPath [$tech findLayer $layer] $type [[$block findNonDefaultRule $rule] getLayerRule [$tech findLayer $layer]]
        }
      }
      junction {
        lassign $args junction layer type rule
        if {$rule eq ""} {
          $encoder newPath [dict get $junctions $junction] $type
        } else {
          $encoder newPath [dict get $junctions $junction] $type [[$block findNonDefaultRule $rule] getLayerRule [$tech findLayer $layer]]
        }
      }
      short -
      virtual {
        lassign $args junction layer type rule
        if {$rule ne ""} {
          utl::error FLW 94 "net $name: a $kind step with a non-default rule is not copied"
        }
        if {$kind eq "short"} {
          $encoder newPathShort [dict get $junctions $junction] [$tech findLayer $layer] $type
        } else {
          $encoder newPathVirtualWire [dict get $junctions $junction] [$tech findLayer $layer] $type
        }
      }
      point {
        set coordinates [lassign $args junction]
        dict set junctions $junction [$encoder addPoint {*}$coordinates]
      }
      tech_via {
        lassign $args junction via
        dict set junctions $junction [$encoder addTechVia [$tech findVia $via]]
      }
      via {
        lassign $args junction via
        set block_via [$block findVia $via]
        if {$block_via eq "NULL"} {
          utl::error FLW 95 "net $name: via $via is not defined in the design"
        }
        dict set junctions $junction [$encoder addVia $block_via]
      }
      rect {
        $encoder addRect {*}$args
      }
      iterm {
        lassign $args inst pin
        $encoder addITerm [[$block findInst $inst] findITerm $pin]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $args 0]]
      }
    }
  }
  }
  $encoder end
}

# Scratch session
# The detailed router moves neighbouring wires and clock trunks in its repair passes, whatever their
# wire type or dont_touch says, so it never sees the edited database. This session reads the design
# from DEF (from the .odb the router crashes), turns every other net's wires into special wires,
# which the router only routes around, routes the changed nets and writes their wires as encoder
# steps.
if {$step eq "scratch"} {
  read_technology
  read_def $work/input.def
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set changed_names [read_net_names $net_file]
  set changed [find_changed_nets $changed_names]

  # Kept nets
  # A kept net's old wire is held like any other, and its new pins form a branch net here with the
  # net's driver, whose output pin is the largest on the net. The branch touches the held wire on
  # that pin, which the router takes for a short between two nets: only overlaps of a branch with
  # its own net's wire are let through below, never a spacing between them.
  set kept_names [expr {[info exists ::env(ROUTE_KEEP)] ? [lmap line [read_net_lines $::env(ROUTE_KEEP)] {lindex $line 0}] : {}}]
  set branches [dict create]
  foreach line [expr {[info exists ::env(ROUTE_KEEP)] ? [read_net_lines $::env(ROUTE_KEEP)] : {}}] {
    set pins [lassign $line name]
    set net [$block findNet $name]
    set branch [odb::dbNet_create $block ${name}_branch]
    $branch setSigType [$net getSigType]
    set new_terms {}
    foreach pin $pins {
      set iterm [[$block findInst [file dirname $pin]] findITerm [file tail $pin]]
      lappend new_terms $iterm
    }
    set anchor ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set anchor $iterm
      }
    }
    if {$anchor eq ""} {
      utl::error FLW 87 "kept net $name has no driver to branch from"
    }
    foreach iterm [concat $new_terms [list $anchor]] {
      $iterm disconnect
      $iterm connect $branch
    }
    dict set branches $name [list $branch "[[$anchor getInst] getName]/[[$anchor getMTerm] getName]"]
    puts "kept net $name: branch to [llength $pins] new pins from [[$anchor getInst] getName]/[[$anchor getMTerm] getName]"
  }

  # Hold every other net
  # The router extends both ends of a special wire of shape type NONE by half its width, so the
  # boxes, which already hold those extensions, are given a shape type that it takes as they are.
  set held 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || ([$net getName] in $changed_names && [$net getName] ni $kept_names)} continue
    if {[string match *_branch [$net getName]] && [dict exists $branches [string range [$net getName] 0 end-7]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set swire [odb::dbSWire_create $net ROUTED]
      set paths [odb::dbWirePathItr]
      set path [odb::dbWirePath]
      set path_shape [odb::dbWirePathShape]
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via $x $y NONE
          } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] COREWIRE
          }
        }
      }
      foreach patch [wire_patches $wire] {
        lassign $patch layer x1 y1 x2 y2
        odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 COREWIRE
      }
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
  }
  puts "held nets: $held, changed nets: [llength $changed]"

  # Route the changed nets
  # Metal1 carries no routing in this design, so only the pins' own vias reach it.
  set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer

  global_route -verbose -congestion_report_file $work/congestion.rpt
  # With a branch the router keeps trying to part it from its own net's wire, so it stops earlier
  set iterations [expr {[dict size $branches] ? 24 : 64}]
  detailed_route -output_drc $work/route_drc.rpt -droute_end_iter $iterations -verbose 1

  write_db $work/scratch.odb

  # Violations left
  if {![file exists $work/route_drc.rpt]} {
    utl::error FLW 92 "the detailed route wrote no violation report"
  }
  set in [open $work/route_drc.rpt r]
  set report [read $in]
  close $in
  set violations 0
  set joins 0
  foreach {- type sources} [regexp -all -inline -line {^\s*violation type: (.+)\n\s*srcs: (.*)$} $report] {
    set names [lsort [lmap source $sources {regsub {^net:} $source {}}]]
    if {[string trim $type] in {Short {Cut Short}} && [llength $names] == 2 && [lindex $names 1] eq "[lindex $names 0]_branch" \
      && [dict exists $branches [lindex $names 0]]} {
      incr joins
    } else {
      incr violations
    }
  }
  if {[regexp -all -line {^\s*violation type:} $report] != $violations + $joins} {
    utl::error FLW 91 "unread lines in $work/route_drc.rpt"
  }
  puts "route violations: $violations, and $joins shorts of a branch with its own net's held wire"
  if {$violations} {
    utl::error FLW 93 "the detailed route left $violations violations ($work/route_drc.rpt)"
  }

  # Changed nets' wires, a kept net's as its branch
  set out [open $work/routes.tcl w]
  foreach net $changed {
    set name [$net getName]
    if {[dict exists $branches $name]} {
      set net [lindex [dict get $branches $name] 0]
    }
    if {[$net getWire] eq "NULL"} continue
    puts $out [list dict set routes $name [wire_steps $net]]
  }
  close $out
  exit
}

# Edited database
# Only the changed nets' wires are destroyed and written again here, so every other wire, via and
# special wire stays as it was read. A net in ROUTE_KEEP only gained loads: its wire is kept, and the
# router may only add to it, which is checked after the copy.
read_db $input
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set changed [find_changed_nets [read_net_names $net_file]]
set kept_names [expr {[info exists ::env(ROUTE_KEEP)] ? [lmap line [read_net_lines $::env(ROUTE_KEEP)] {lindex $line 0}] : {}}]
set kept_boxes [dict create]
foreach net $changed {
  if {[$net getName] in $kept_names} {
    dict set kept_boxes [$net getName] [wire_boxes $net]
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
file mkdir $work
file delete -force $work/routes.tcl $work/route_drc.rpt
write_def $work/input.def

set start [clock seconds]
exec env ROUTE_STEP=scratch ROUTE_WORK=$work openroad -no_init -no_splash -threads 4 -exit $script \
  >@ stdout 2>@ stderr
puts "scratch route: [expr {[clock seconds] - $start}] s"

# Copy the routed wires
set routes [dict create]
source $work/routes.tcl
foreach net $changed {
  set name [$net getName]
  if {![dict exists $routes $name]} continue
  set parts [list [dict get $routes $name]]
  if {$name in $kept_names} {
    set parts [list [wire_steps $net] [dict get $routes $name]]
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  encode_steps $net $parts
}

# Checks on the copied wires
# A kept net must hold every box of its old wire, and its new boxes only the allowed layers.
set moved 0
set added_layers 0
foreach net $changed {
  set name [$net getName]
  if {![dict exists $kept_boxes $name]} continue
  set old [lsort -unique [dict get $kept_boxes $name]]
  set new [lsort -unique [wire_boxes $net]]
  set lost [lmap box $old {expr {$box in $new ? [continue] : $box}}]
  set added [lmap box $new {expr {$box in $old ? [continue] : $box}}]
  set layers [lsort -unique [lmap box $added {lindex $box 0}]]
  puts "kept net $name: [llength $old] old boxes, [llength $lost] lost, [llength $added] added on [join $layers {, }]"
  if {[llength $lost]} {
    incr moved
  }
  foreach layer $layers {
    if {$layer ni $allowed_layers} {
      incr added_layers
    }
  }
}
if {$moved} {
  utl::error FLW 89 "the router moved the old wires of $moved kept nets"
}
if {$added_layers} {
  utl::error FLW 88 "kept nets gained wires outside [join $allowed_layers {, }]"
}
set bad_layers [check_layers [lmap net $changed {expr {[$net getName] in $kept_names ? [continue] : $net}}]]
set open [open_nets $changed]
set antennas [check_antennas -report_file [file rootname $output]_antenna.rpt]
puts "changed nets: [llength $changed], outside $top_layer and below: $bad_layers, open: $open, antenna violations: $antennas"
if {$bad_layers} {
  utl::error FLW 96 "$bad_layers changed nets use layers outside [join $allowed_layers {, }]"
}
if {$open} {
  utl::error FLW 97 "$open changed nets are not fully routed"
}
if {$antennas} {
  utl::error FLW 98 "$antennas nets break the antenna rules"
}

write_db $output
write_def [file rootname $output].def
