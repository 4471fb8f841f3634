# Spare modules of a database: complete, tied off, kept from change, in reach of every cell
# Usage: SPARE_DB=build/cfe/8_final.odb [SPARE_NETLISTS="a.v b.v"] [SPARE_USED="cell ..."] \
#   [SPARE_FAULT=module|untie] openroad -exit scripts/check_spares.tcl
# SPARE_USED names the spare cells that an ECO has taken into the design; every other spare cell must
# still be free.

source flow/spares.tcl

# Modules per location, from the floorplan's bands and gaps (specification, floorplan chapter)
set expected_modules {north 8 lanes 28 central 20 south 6 windowa 3 windowb 3 smallrow 2}
set band_locations {north lanes central south}
set reach_limit 200.0

set failures 0
proc judge {ok what} {
  global failures
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr failures
  }
}

set db_file $::env(SPARE_DB)
if {![file readable $db_file]} {
  utl::error FLW 70 "cannot read $db_file"
}
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Faults that the check must see
set fault [expr {[info exists ::env(SPARE_FAULT)] ? $::env(SPARE_FAULT) : ""}]
# Cells and nets kept from change must be released before odb edits them.
if {$fault eq "module"} {
  foreach net [$block getNets] {
    if {[string match spare_lanes_10_* [$net getName]]} {
      $net setDoNotTouch 0
    }
  }
  foreach inst [$block getInsts] {
    if {[string match spare_lanes_10_* [$inst getName]]} {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
  }
  puts "fault: module lanes 10 deleted"
} elseif {$fault eq "untie"} {
  set inst [$block findInst spare_central_3_nand2_0]
  set iterm [$inst findITerm B]
  set net [$iterm getNet]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $inst setDoNotTouch 1
  $net setDoNotTouch 1
  puts "fault: spare_central_3_nand2_0/B disconnected"
} elseif {$fault ne ""} {
  utl::error FLW 71 "SPARE_FAULT must be module or untie"
}

# Modules by name
set functions {}
foreach {function master pins tie} $spare_cells {
  dict set functions $function $master
}
foreach {function master output} $spare_ties {
  dict set functions $function $master
}
array set module {}
set spare_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  incr spare_count
  if {![regexp {^spare_([a-z]+)_(\d+)_(\w+)$} $name - location index function]} {
    judge 0 "spare name $name reads as location, index and function"
    continue
  }
  lappend module($location,$index) $inst
}

# Count and content
foreach {location count} $expected_modules {
  set found 0
  foreach key [array names module "$location,*"] {
    incr found
  }
  judge [expr {$found == $count}] "$location: $found spare modules, $count expected"
}
foreach key [array names module] {
  lassign [split $key ,] location index
  if {![dict exists $expected_modules $location]} {
    judge 0 "spare module $location $index lies in no known location"
  }
}
foreach location $band_locations {
  judge [llength [array names module "$location,*"]] "band $location holds a spare module"
}
set incomplete {}
foreach key [lsort [array names module]] {
  set present {}
  foreach inst $module($key) {
    regexp {^spare_[a-z]+_\d+_(\w+)$} [$inst getName] - function
    if {![dict exists $functions $function] || [dict get $functions $function] ne [[$inst getMaster] getName]} {
      lappend incomplete "[$inst getName] ([[$inst getMaster] getName])"
    }
    lappend present $function
  }
  foreach function [dict keys $functions] {
    if {$function ni $present} {
      lappend incomplete "[string map {, _} $key] lacks $function"
    }
  }
}
judge [expr {![llength $incomplete]}] "every module holds its [dict size $functions] cells with their masters [lrange $incomplete 0 4]"

# Ties: every input pin of a free spare cell on its module's tie net, and no output of a free spare
# used
set expected_used [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : ""}]
set unknown {}
foreach name $expected_used {
  if {[$block findInst $name] eq "NULL" || ![string match spare_* $name]} {
    lappend unknown $name
  }
}
judge [expr {![llength $unknown]}] "[llength $expected_used] spare cells named as used by the ECO exist[expr {[llength $unknown] ? ": not $unknown" : ""}]"
set untied {}
set used {}
foreach key [array names module] {
  lassign [split $key ,] location index
  foreach inst $module($key) {
    if {[$inst getName] in $expected_used} continue
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        set tied 0
        if {$net ne "NULL" && ![llength [$net getBTerms]]} {
          set drivers {}
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
              lappend drivers [[$other getInst] getName]
            }
          }
          if {[llength $drivers] == 1 && [regexp "^spare_${location}_${index}_tie(lo|hi)" [lindex $drivers 0]]} {
            set tied 1
          }
        }
        if {!$tied} {
          lappend untied "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      } elseif {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isInputSignal] && ![string match "spare_${location}_${index}_*" [[$other getInst] getName]]} {
            lappend used "[$inst getName] drives [[$other getInst] getName]"
          }
        }
        if {[llength [$net getBTerms]]} {
          lappend used "[$inst getName] drives a port"
        }
      }
    }
  }
}
judge [expr {![llength $untied]}] "every spare input is tied off in its own module ([llength $untied] not: [lrange $untied 0 4])"
judge [expr {![llength $used]}] "no free spare output reaches the design ([llength $used]: [lrange $used 0 4])"

# Used cells: each has an input or output in the design
set idle {}
foreach name $expected_used {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  regexp {^spare_([a-z]+)_(\d+)_} $name - location index
  set joined 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && ![string match "spare_${location}_${index}_*" [$net getName]]} {
      set joined 1
    }
  }
  if {!$joined} {
    lappend idle $name
  }
}
judge [expr {![llength $idle]}] "every spare cell named as used is wired into the design[expr {[llength $idle] ? ": not $idle" : ""}]"
set used_modules {}
foreach name $expected_used {
  if {[regexp {^spare_([a-z]+)_(\d+)_} $name - location index] && "$location,$index" ni $used_modules} {
    lappend used_modules "$location,$index"
  }
}

# Kept from change and placed
set loose {}
set unplaced {}
foreach key [array names module] {
  foreach inst $module($key) {
    if {![$inst isDoNotTouch]} {
      lappend loose [$inst getName]
    }
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
      lappend unplaced [$inst getName]
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal] && [string match spare_* [$net getName]] && ![$net isDoNotTouch]} {
        lappend loose [$net getName]
      }
    }
  }
}
judge [expr {![llength $loose]}] "spare cells and tie nets kept from change ([llength $loose] not: [lrange $loose 0 4])"
judge [expr {![llength $unplaced]}] "spare cells placed ([llength $unplaced] not)"

# Reach: the nearest module's centre (the mean of its free cells' origins) from every register and
# gate. A module that an ECO has partly used counts with the cells it has left.
set centres {}
set whole_centres {}
foreach key [lsort [array names module]] {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst $module($key) {
    if {[$inst getName] in $expected_used} continue
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {!$count} continue
  set centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $key]
  lappend centres $centre
  if {$key ni $used_modules} {
    lappend whole_centres $centre
  }
}
proc reach_figures {centres} {
  global block dbu reach_limit
  set measured 0
  set farthest 0.0
  set farthest_cell ""
  set beyond {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
    if {[regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} continue
    lassign [$inst getLocation] x y
    set best ""
    foreach centre $centres {
      lassign $centre cx cy key
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
      }
    }
    if {$best eq ""} {
      set best Inf
    }
    incr measured
    set best [expr {$best / double($dbu)}]
    if {$best > $farthest} {
      set farthest $best
      set farthest_cell [$inst getName]
    }
    if {$best > $reach_limit} {
      lappend beyond [format "%s %.1f" [$inst getName] $best]
    }
  }
  return [list $measured $farthest $farthest_cell $beyond]
}
lassign [reach_figures $centres] measured farthest farthest_cell beyond
judge [expr {$measured > 0 && ![llength $beyond]}] [format \
  "%d registers and gates within %.0f um of a spare module's free cells (farthest %.1f um, %s; %d beyond: %s)" \
  $measured $reach_limit $farthest $farthest_cell [llength $beyond] [lrange $beyond 0 4]]
if {[llength $used_modules]} {
  lassign [reach_figures $whole_centres] measured farthest farthest_cell beyond
  puts [format "note: from whole modules alone, farthest %.1f um (%s), %d cells beyond %.0f um" \
    $farthest $farthest_cell [llength $beyond] $reach_limit]
}

# Netlist views
if {[info exists ::env(SPARE_NETLISTS)]} {
  foreach file $::env(SPARE_NETLISTS) {
    set found 0
    if {[file readable $file]} {
      set handle [open $file]
      while {[gets $handle line] >= 0} {
        if {[regexp {^\s*sg13g2_\w+\s+\\?spare_[a-z]+_\d+_\w+\s*\(} $line]} {
          incr found
        }
      }
      close $handle
    }
    judge [expr {$found == $spare_count}] "$file: $found spare instances, $spare_count in the database"
  }
}

# Counts by function and location
set locations [lsort [dict keys $expected_modules]]
puts [format "%-9s%s" function [join [lmap location $locations {format %9s $location}] ""]]
foreach function [dict keys $functions] {
  set line [format "%-9s" $function]
  foreach location $locations {
    set count 0
    foreach key [array names module "$location,*"] {
      foreach inst $module($key) {
        if {[string match "*_$function" [$inst getName]]} {
          incr count
        }
      }
    }
    append line [format %9d $count]
  }
  puts $line
}
set area 0.0
foreach key [array names module] {
  foreach inst $module($key) {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
}
puts [format "spare cells: %d in %d modules, %.1f um2" $spare_count [array size module] $area]
puts [format "used: %d cells in %d modules (%s), free: %d cells, %d whole modules" [llength $expected_used] \
  [llength $used_modules] [join [lmap key $used_modules {string map {, _} $key}] " "] \
  [expr {$spare_count - [llength $expected_used]}] [expr {[array size module] - [llength $used_modules]}]]
foreach name [lsort $expected_used] {
  puts "used $name"
}
if {[llength $expected_used]} {
  set line [format "%-9s" "free"]
  foreach location $locations {
    set count 0
    foreach key [array names module "$location,*"] {
      foreach inst $module($key) {
        if {[$inst getName] ni $expected_used} {
          incr count
        }
      }
    }
    append line [format %9d $count]
  }
  puts $line
}

if {$failures} {
  utl::error FLW 72 "$failures spare checks failed"
}
puts "spare checks passed"
