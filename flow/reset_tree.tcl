# Reset distribution: a planned buffer tree for each net that clears many registers

# Splits nodes ({iterm x y} each) into clusters of at most size nodes, halving along the wider
# spread at a multiple of size, so that clusters come out full
proc split_nodes {nodes size} {
  set count [llength $nodes]
  if {$count <= $size} {
    return [list $nodes]
  }
  set xs [lmap node $nodes {lindex $node 1}]
  set ys [lmap node $nodes {lindex $node 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
  set sorted [lsort -real -index $axis $nodes]
  set clusters [expr {($count + $size - 1) / $size}]
  set cut [expr {(($clusters + 1) / 2) * $size}]
  return [concat [split_nodes [lrange $sorted 0 [expr {$cut - 1}]] $size] \
    [split_nodes [lrange $sorted $cut end] $size]]
}

proc add_tree_buffer {name master input output x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$input ne ""} {
    [$inst findITerm A] connect $input
  }
  [$inst findITerm X] connect $output
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc centroid {nodes} {
  set x 0.0
  set y 0.0
  foreach node $nodes {
    set x [expr {$x + [lindex $node 1]}]
    set y [expr {$y + [lindex $node 2]}]
  }
  return [list [expr {$x / [llength $nodes]}] [expr {$y / [llength $nodes]}]]
}

# Root buffer at the driver, a buffer per band at its sinks' centroid, and below it levels of at
# most reset_fanout loads, each buffer at its loads' centroid. Returns the tree's nets.
proc build_reset_tree {net prefix} {
  global reset_fanout reset_leaf_cell reset_branch_cell reset_root_cell band_names
  set block [ord::get_db_block]
  set boxes [band_boxes]
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq ""} {
    utl::error FLW 50 "reset net [$net getName] has no driver"
  }

  array set band_nodes {}
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set distance 0
    foreach band $band_names {
      lassign [dict get $boxes $band] x0 y0 x1 y1
      set away [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
      if {$nearest eq "" || $away < $distance} {
        set nearest $band
        set distance $away
      }
    }
    lappend band_nodes($nearest) [list $iterm $x $y]
    $iterm disconnect
  }

  set box [[$driver getInst] getBBox]
  set trunk [odb::dbNet_create $block ${prefix}_trunk]
  add_tree_buffer ${prefix}_root $reset_root_cell $net $trunk [$box xMin] [$box yMin]
  set nets [list $trunk]
  set buffers 1
  foreach band $band_names {
    if {![info exists band_nodes($band)]} continue
    set nodes $band_nodes($band)
    set level 0
    while {[llength $nodes] > $reset_fanout} {
      set master [expr {$level == 0 ? $reset_leaf_cell : $reset_branch_cell}]
      set next {}
      set index 0
      foreach cluster [split_nodes $nodes $reset_fanout] {
        set output [odb::dbNet_create $block ${prefix}_${band}_${level}_$index]
        lassign [centroid $cluster] x y
        set inst [add_tree_buffer ${prefix}_buf_${band}_${level}_$index $master "" $output $x $y]
        foreach node $cluster {
          [lindex $node 0] connect $output
        }
        lappend next [list [$inst findITerm A] $x $y]
        lappend nets $output
        incr index
        incr buffers
      }
      set nodes $next
      incr level
    }
    set output [odb::dbNet_create $block ${prefix}_${band}]
    lassign [centroid $nodes] x y
    set inst [add_tree_buffer ${prefix}_buf_$band $reset_root_cell $trunk $output $x $y]
    foreach node $nodes {
      [lindex $node 0] connect $output
    }
    lappend nets $output
    incr buffers
    puts [format "reset tree %s: band %-8s %5d sinks, %d levels below the band buffer" $prefix $band \
      [llength $band_nodes($band)] $level]
  }
  puts "reset tree $prefix: [llength $sinks] sinks, $buffers buffers"
  return $nets
}

# Nets that clear more than reset_min_clears registers
proc reset_nets {} {
  global reset_min_clears
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set clears 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "RESET_B"} {
        incr clears
      }
    }
    if {$clears > $reset_min_clears} {
      lappend found $net
    }
  }
  return $found
}

# Nets of the reset trees as they stand, through any buffer that repair added
proc reset_tree_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set queue {}
  foreach inst [$block getInsts] {
    if {[string match rst_tree_*_root [$inst getName]]} {
      lappend queue [[$inst findITerm X] getNet]
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return $nets
}
