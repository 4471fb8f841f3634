# Read-back check of the hand-off views against the interface, the RTL, the database and flat timing

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set build_dir build/cfe
set database [setting VIEWS_DB $build_dir/8_final.odb]
set handoff_dir [setting HANDOFF $build_dir/handoff]
set parasitics [setting VIEWS_PARASITICS spef]
set check_dir [setting VIEWS_CHECK $build_dir/check_views]
set step [setting CHECK_STEP all]
# Cells whose outputs an ECO has left without a load, such as the tie cells that held a pin before it
set unloaded_cells [setting VIEWS_UNLOADED ""]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set corner_files [dict create slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C 1.08} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C 1.32}]
set scan_chains 8
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# Agreement of the Liberty with flat timing, in ns
# The model's setup and hold are scalars written with an ideal 50 ps edge at each input, and its
# clock-to-output tables add the top's load to a lumped port net. Behind the SDC's sg13g2_buf_4, the
# sample inputs' nets of up to 390 fF slow the edge at their first cell to 0.5 ns at the slow corner,
# which moves their flat setup and hold by up to 78 ps from the model's. A view of the other corner
# is off by 0.8 to 2.4 ns.
set tolerance 0.080

set failures 0
set passes 0
proc judge {ok what} {
  global failures passes
  if {$ok} {
    puts "PASS $what"
    incr passes
  } else {
    puts "FAIL $what"
    incr failures
  }
}

proc finish {} {
  global failures passes step
  puts "check step $step done"
  puts "$passes passed, $failures failed"
  exit [expr {$failures ? 1 : 0}]
}

# Up to six findings in parentheses, or nothing
proc findings {items} {
  if {![llength $items]} {
    return ""
  }
  return " ([join [lrange $items 0 5] {; }])"
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# Interface tables
# An RST list-table as rows of cells, header row included
proc list_table {lines start} {
  set rows {}
  for {set i $start} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {[regexp {^\s*$} $line] || [regexp {^\s+:[\w-]+:} $line]} continue
    if {[regexp {^\s+\* - (.*)$} $line -> cell]} {
      lappend rows [list [string trim $cell]]
    } elseif {[regexp {^\s+- (.*)$} $line -> cell] && [llength $rows]} {
      set row [lindex $rows end]
      lset rows end [concat $row [list [string trim $cell]]]
    } elseif {[regexp {^\s+(\S.*)$} $line -> more] && [llength $rows]} {
      set row [lindex $rows end]
      lset row end "[lindex $row end] $more"
      lset rows end $row
    } else {
      break
    }
  }
  return $rows
}

# Names in a table cell: ``a``, a list ``a``, ``b``, a range ``a_0`` .. ``a_7``, or every port
proc cell_names {cell} {
  if {$cell eq "every port"} {
    return [list *]
  }
  if {[regexp {^``(\w+?)(\d+)`` \.\. ``(\w+?)(\d+)``$} $cell -> base first other last] && $base eq $other} {
    set names {}
    for {set i $first} {$i <= $last} {incr i} {
      lappend names $base$i
    }
    return $names
  }
  if {[regexp {^``[\w*]+``(, ``[\w*]+``)*$} $cell]} {
    set names {}
    foreach {-> name} [regexp -all -inline {``([\w*]+)``} $cell] {
      lappend names $name
    }
    return $names
  }
  error "cannot read the port names '$cell'"
}

proc bits {name width} {
  if {$width == 1} {
    return [list $name]
  }
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# {north {{bit dir} ...} south {{bit dir} ...}} from the interface document, north in its order
proc interface_pins {file} {
  set lines [split [read_text $file] "\n"]
  set found {}
  set edge ""
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {[regexp {^North edge, west to east} $line]} {
      set edge north
    } elseif {[regexp {^South edge} $line]} {
      set edge south
    } elseif {$edge ne "" && [regexp {^\.\. list-table::} $line]} {
      set pins {}
      foreach row [lrange [list_table $lines [expr {$i + 1}]] 1 end] {
        lassign $row names dir width
        if {$dir ni {in out} || ![regexp {^(\d+)( each)?$} $width -> width]} {
          error "cannot read the interface row '$row'"
        }
        foreach name [cell_names $names] {
          foreach bit [bits $name $width] {
            lappend pins [list $bit $dir]
          }
        }
      }
      dict set found $edge $pins
      set edge ""
    }
  }
  foreach edge {north south} {
    if {![dict exists $found $edge] || ![llength [dict get $found $edge]]} {
      error "no $edge edge table in $file"
    }
  }
  return $found
}

# Ports of the RTL top: {name {dir width}}
proc rtl_ports {file} {
  set lines [split [read_text $file] "\n"]
  set start [lsearch -regexp $lines {^module cfe\M}]
  if {$start < 0} {
    error "no module cfe in $file"
  }
  set i $start
  if {[regexp {#\(\s*$} [lindex $lines $i]]} {
    while {$i < [llength $lines] && ![regexp {^\s*\)\s*\(\s*$} [lindex $lines $i]]} {
      incr i
    }
  }
  set ports {}
  for {incr i} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {[regexp {^\s*\);} $line]} {
      return $ports
    }
    if {[regexp {^\s*(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*$} $line -> dir high low name]} {
      set width [expr {$high eq "" ? 1 : $high - $low + 1}]
      dict set ports $name [list [string range $dir 0 end-3] $width]
    } elseif {![regexp {^\s*(//.*)?$} $line]} {
      error "cannot read the port line '$line' in $file"
    }
  }
  error "the port list of cfe does not end in $file"
}

# Ports of module cfe in a netlist that write_verilog wrote: {name {dir width}}, and its instance
# count per master
proc netlist_ports {file} {
  set channel [open $file]
  set header ""
  set ports {}
  set masters {}
  set inside 0
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      if {[regexp {^module cfe \((.*)$} $line -> rest]} {
        set inside 1
        set header $rest
      }
      continue
    }
    if {$inside == 1} {
      if {[regexp {^(.*)\);$} $header -> list]} {
        foreach name [regexp -all -inline {[^\s,]+} $list] {
          dict set ports $name {}
        }
        set inside 2
      } else {
        append header " $line"
        continue
      }
    }
    if {[regexp {^endmodule} $line]} {
      set inside 3
      break
    }
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);$} $line -> dir high low name]} {
      if {![dict exists $ports $name]} {
        close $channel
        error "$name is declared in $file but not in the port list"
      }
      set dir [dict get {input in output out inout inout} $dir]
      dict set ports $name [list $dir [expr {$high eq "" ? 1 : abs($high - $low) + 1}]]
    } elseif {[regexp {^ (\w+) \S+\s+\(} $line -> master]} {
      dict incr masters $master
    }
  }
  close $channel
  if {$inside != 3} {
    error "no complete module cfe in $file"
  }
  dict for {name value} $ports {
    if {$value eq ""} {
      error "port $name of $file has no direction"
    }
  }
  return [list $ports $masters]
}

# An abstract LEF, read line by line. Any statement that is not part of an abstract is an error.
proc read_lef {file} {
  set lef [dict create macro "" class "" size {} pins {} obs {}]
  set shapes {}
  set context {}
  set layer ""
  set number 0
  foreach line [split [read_text $file] "\n"] {
    incr number
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words]} continue
    set where [lindex $context end]
    set key [lindex $words 0]
    set known 1
    switch -- $where {
      "" {
        if {$key in {VERSION BUSBITCHARS DIVIDERCHAR} && [lindex $words end] eq ";"} {
        } elseif {$words eq "UNITS"} {
          lappend context units
        } elseif {$key eq "MACRO" && [llength $words] == 2} {
          dict set lef macro [lindex $words 1]
          lappend context macro
        } elseif {$words eq "END LIBRARY"} {
          set context done
        } else {
          set known 0
        }
      }
      units {
        if {[regexp {^DATABASE MICRONS \d+ ;$} [join $words]]} {
        } elseif {$words eq "END UNITS"} {
          set context [lrange $context 0 end-1]
        } else {
          set known 0
        }
      }
      macro {
        if {$key in {FOREIGN ORIGIN SYMMETRY SITE} && [lindex $words end] eq ";"} {
        } elseif {$key eq "CLASS" && [llength $words] == 3} {
          dict set lef class [lindex $words 1]
        } elseif {[regexp {^SIZE (\S+) BY (\S+) ;$} [join $words] -> width height]} {
          dict set lef size [list $width $height]
        } elseif {$key eq "PIN" && [llength $words] == 2} {
          set pin [lindex $words 1]
          dict set lef pins $pin {direction "" use "" rects {}}
          lappend context pin
        } elseif {$words eq "OBS"} {
          set layer ""
          lappend context obs
        } elseif {$words eq [list END [dict get $lef macro]]} {
          set context [lrange $context 0 end-1]
        } else {
          set known 0
        }
      }
      pin {
        if {$key in {DIRECTION USE SHAPE} && [llength $words] == 3 && [lindex $words 2] eq ";"} {
          dict set lef pins $pin [string tolower $key] [lindex $words 1]
        } elseif {$words eq "PORT"} {
          set layer ""
          lappend context port
        } elseif {$words eq [list END $pin]} {
          set context [lrange $context 0 end-1]
        } else {
          set known 0
        }
      }
      port -
      obs {
        if {[regexp {^LAYER (\S+) ;$} [join $words] -> layer]} {
        } elseif {[regexp {^RECT (\S+) (\S+) (\S+) (\S+) ;$} [join $words] -> x1 y1 x2 y2] && $layer ne ""
                  && [string is double $x1] && [string is double $y1] && [string is double $x2] && [string is double $y2]} {
          set rect [list $layer [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
          if {$where eq "port"} {
            dict lappend shapes $pin $rect
          } else {
            dict lappend lef obs $rect
          }
        } elseif {$words eq "END"} {
          set context [lrange $context 0 end-1]
        } else {
          set known 0
        }
      }
      default {
        set known 0
      }
    }
    if {!$known} {
      error "cannot read line $number of $file: [string trim $line]"
    }
  }
  if {$context ne "done"} {
    error "$file ends inside [lindex $context end]"
  }
  dict for {pin rects} $shapes {
    dict set lef pins $pin rects $rects
  }
  return $lef
}

# Static checks: files, abstract, netlists, GDS and the constraints as text
proc check_files {} {
  global database handoff_dir parasitics scan_chains signal_layers
  set views {cfe.gds cfe.lef cfe.v cfe_pg.v cfe.spef cfe_slow.spef cfe_fast.spef cfe_slow.lib cfe_fast.lib
    cfe_func.sdc cfe_scan.sdc}
  if {$parasitics ne "spef"} {
    set views [lsearch -all -inline -not -regexp $views {\.spef$}]
  }
  foreach view $views {
    set path $handoff_dir/$view
    judge [expr {[file isfile $path] && [file size $path] > 0}] "view $path exists"
  }
  judge [file readable $database] "database $database exists"
  if {![file readable $database]} {
    return
  }

  read_db $database
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_width [expr {[$die dx] / double($dbu)}]
  set die_height [expr {[$die dy] / double($dbu)}]

  # Expected ports: the interface's, the RTL's, and the scan chains'
  set interface [interface_pins doc/interface.rst]
  set expected {}
  foreach edge {north south} {
    foreach pin [dict get $interface $edge] {
      lassign $pin bit dir
      dict set expected $bit [list $dir $edge]
    }
  }
  set scan_ports {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    dict set scan_ports scan_in_$chain {in 1}
    dict set scan_ports scan_out_$chain {out 1}
    dict set expected scan_in_$chain {in south}
    dict set expected scan_out_$chain {out south}
  }
  set rtl [dict merge [rtl_ports rtl/cfe.sv] $scan_ports]
  set rtl_bits {}
  dict for {name value} $rtl {
    lassign $value dir width
    foreach bit [bits $name $width] {
      dict set rtl_bits $bit $dir
    }
  }
  set missing {}
  dict for {bit value} $expected {
    if {![dict exists $rtl_bits $bit] || [dict get $rtl_bits $bit] ne [lindex $value 0]} {
      lappend missing $bit
    }
  }
  judge [expr {[dict size $rtl_bits] == [dict size $expected] && ![llength $missing]}] \
    "the interface's [dict size $expected] pins, scan chains included, are the RTL's [dict size $rtl_bits][findings $missing]"

  # Abstract
  set lef [read_lef $handoff_dir/cfe.lef]
  judge [expr {[dict get $lef macro] eq "cfe" && [dict get $lef class] eq "BLOCK"}] \
    "abstract is MACRO [dict get $lef macro], CLASS [dict get $lef class]"
  lassign [dict get $lef size] width height
  judge [expr {$width ne "" && abs($width - $die_width) < 0.0005 && abs($height - $die_height) < 0.0005}] \
    "abstract SIZE $width BY $height is the die, $die_width by $die_height um"

  set signal {}
  set north {}
  set wrong {}
  dict for {pin value} [dict get $lef pins] {
    set use [dict get $value use]
    set rects [dict get $value rects]
    if {$use in {POWER GROUND}} continue
    dict set signal $pin 1
    if {![dict exists $expected $pin]} {
      lappend wrong "$pin is not in the interface"
      continue
    }
    lassign [dict get $expected $pin] dir edge
    set direction [dict get {in INPUT out OUTPUT} $dir]
    if {[dict get $value direction] ne $direction || $use ne "SIGNAL"} {
      lappend wrong "$pin is [dict get $value direction] [dict get $value use], not $direction SIGNAL"
    }
    if {[llength $rects] != 1} {
      lappend wrong "$pin has [llength $rects] shapes"
      continue
    }
    lassign [lindex $rects 0] layer x1 y1 x2 y2
    if {$layer ni $signal_layers || $x1 < 0 || $y1 < 0 || $x2 > $width || $y2 > $height} {
      lappend wrong "$pin on $layer at $x1 $y1 $x2 $y2 is not inside the outline on a signal layer"
    }
    set side [expr {abs($y2 - $height) < 0.001 ? "north" : (abs($y1) < 0.001 ? "south" : "neither")}]
    if {$side ne $edge} {
      lappend wrong "$pin is on the $side edge, not the $edge"
    }
    if {$side eq "north"} {
      lappend north [list [expr {($x1 + $x2) / 2.0}] $pin]
    }
    if {$pin eq "clk" && abs(($x1 + $x2) / 2.0 - $width / 2.0) > 0.02 * $width} {
      lappend wrong "clk at [expr {($x1 + $x2) / 2.0}] um is not in the middle of the south edge"
    }
  }
  dict for {pin value} $expected {
    if {![dict exists $signal $pin]} {
      lappend wrong "$pin is missing"
    }
  }
  judge [expr {![llength $wrong]}] \
    "abstract's [dict size $signal] signal pins have the interface's names, directions and edges, each one shape on Metal1 to Metal5[findings $wrong]"

  set order {}
  foreach pin [lsort -real -index 0 $north] {
    lappend order [lindex $pin 1]
  }
  set planned {}
  foreach pin [dict get $interface north] {
    lappend planned [lindex $pin 0]
  }
  set first 0
  while {$first < [llength $planned] && [lindex $order $first] eq [lindex $planned $first]} {
    incr first
  }
  judge [expr {$order eq $planned}] [expr {$order eq $planned ? \
    "north pins west to east are the interface's [llength $planned] in its order" : \
    "north pins west to east differ from the interface's order at position $first: [lindex $order $first] where [lindex $planned $first] belongs"}]

  foreach {net use} {VDD POWER VSS GROUND} {
    set ok [dict exists $lef pins $net]
    set layers {}
    if {$ok} {
      foreach rect [dict get $lef pins $net rects] {
        lappend layers [lindex $rect 0]
      }
      set layers [lsort -unique $layers]
      set ok [expr {[dict get $lef pins $net use] eq $use && $layers eq "TopMetal2"}]
    }
    judge $ok "supply pin $net is $use on TopMetal2 ($layers)"
  }

  set covered {}
  set stray {}
  foreach rect [dict get $lef obs] {
    lassign $rect layer x1 y1 x2 y2
    if {$x1 < -0.0005 || $y1 < -0.0005 || $x2 > $width + 0.0005 || $y2 > $height + 0.0005} {
      lappend stray "$layer $x1 $y1 $x2 $y2 leaves the outline"
    } elseif {$layer ni [concat $signal_layers TopMetal1]} {
      lappend stray "$layer is obstructed"
    }
    if {abs($x1) < 0.0005 && abs($y1) < 0.0005 && abs($x2 - $width) < 0.0005 && abs($y2 - $height) < 0.0005} {
      lappend covered $layer
    }
  }
  set covered [lsort -unique $covered]
  judge [expr {$covered eq [lsort $signal_layers] && ![llength $stray]}] \
    "obstructions cover the outline on Metal1 to Metal5 ($covered) and stay inside it, TopMetal2 free[findings $stray]"

  # Netlists
  foreach {file supplies} [list cfe.v {} cfe_pg.v {VDD {inout 1} VSS {inout 1}}] {
    set path $handoff_dir/$file
    lassign [netlist_ports $path] ports masters
    set wanted [dict merge $rtl $supplies]
    set differ {}
    dict for {name value} $wanted {
      if {![dict exists $ports $name] || [dict get $ports $name] ne $value} {
        lappend differ "$name $value"
      }
    }
    dict for {name value} $ports {
      if {![dict exists $wanted $name]} {
        lappend differ "$name is extra"
      }
    }
    judge [expr {![llength $differ]}] "$file has the RTL's [dict size $rtl] ports and [dict size $supplies] supply pins[findings $differ]"
    set macros 0
    set fill 0
    dict for {master count} $masters {
      if {[string match RM_IHPSG13_* $master]} {
        incr macros $count
      } elseif {[string match sg13g2_fill_* $master]} {
        incr fill $count
      }
    }
    judge [expr {$macros == 7 && !$fill}] "$file holds the seven SRAM macros ($macros) and no fill cells ($fill)"
  }

  # Budgets of each mode's SDC against the integration notes
  set port_bits {}
  dict for {name value} [lindex [netlist_ports $handoff_dir/cfe.v] 0] {
    lassign $value dir width
    foreach bit [bits $name $width] {
      dict set port_bits $bit $dir
    }
  }
  check_budgets $port_bits

  # GDS: the filler cells that finishing placed are in the stream
  set fill_instances 0
  foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      incr fill_instances
    }
  }
  set gds $handoff_dir/cfe.gds
  set in_stream 0
  if {[file readable $gds]} {
    set channel [open $gds rb]
    set stream [read $channel]
    close $channel
    set in_stream [expr {[string first sg13g2_fill_1 $stream] >= 0}]
  }
  judge [expr {$fill_instances > 0 && $in_stream}] \
    "the database holds $fill_instances filler cells and the GDS streams them ([expr {$in_stream ? "found" : "not found"}])"
}

# Constraints as write_sdc wrote them: {period setup hold delays {port {min value max value}}
# constant {ports} asynchronous {ports}}. A line that is not one of these commands is an error, and
# so is a variable or a sourced file, which a stand-alone SDC cannot have.
proc read_sdc_text {file} {
  set sdc [dict create period "" setup "" hold "" delays {} constant {} asynchronous {}]
  set text [string map [list "\\\n" " "] [read_text $file]]
  set number 0
  foreach line [split $text "\n"] {
    incr number
    set line [regsub -all {\s+} [string trim $line] " "]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[regexp {\$} [regsub -all {\{[^{}]*\}} $line {}]]} {
      error "line $number of $file refers to a variable: $line"
    }
    set command [lindex [split $line] 0]
    set port_list {}
    regexp {\[get_ports \{([^\}]+)\}\]} $line -> port_list
    switch -- $command {
      current_design - set_propagated_clock - set_load - set_driving_cell - set_timing_derate - set_false_path -
      set_multicycle_path {
      }
      create_clock {
        if {![regexp {^create_clock -name clk -period (\S+) \[get_ports \{clk\}\]} $line -> period]} {
          error "cannot read line $number of $file: $line"
        }
        dict set sdc period $period
      }
      set_clock_uncertainty {
        if {![regexp {^set_clock_uncertainty -(setup|hold) (\S+) clk$} $line -> side value]} {
          error "cannot read line $number of $file: $line"
        }
        dict set sdc $side $value
      }
      set_input_delay -
      set_output_delay {
        if {![regexp {^set_(?:input|output)_delay (\S+) -clock \[get_clocks \{clk\}\] -(min|max) -add_delay (?:-reference_pin \[get_pins \{[^\}]+\}\] )?\[get_ports \{([^\}]+)\}\]$} \
          $line -> value side ports]} {
          error "cannot read line $number of $file: $line"
        }
        foreach port $ports {
          dict set sdc delays $port $side $value
        }
      }
      set_case_analysis {
        dict lappend sdc constant {*}$port_list
      }
      set_max_delay {
        if {[regexp {^set_max_delay -ignore_clock_latency -from \[get_ports \{([^\}]+)\}\] \S+$} $line -> ports]} {
          dict lappend sdc asynchronous {*}$ports
        } elseif {![regexp {^set_max_delay } $line]} {
          error "cannot read line $number of $file: $line"
        }
      }
      default {
        error "cannot read line $number of $file: $line"
      }
    }
  }
  foreach key {period setup hold} {
    if {[dict get $sdc $key] eq ""} {
      error "$file sets no clock $key"
    }
  }
  return $sdc
}

# Port budget tables of the integration notes, one per mode: {mode {{ports dir outside inside} ...}}
proc budget_tables {file} {
  set lines [split [read_text $file] "\n"]
  set tables {}
  for {set i 0} {$i < [llength $lines]} {incr i} {
    if {![regexp {^\.\. list-table:: Port budgets in mode ``(\w+)``} [lindex $lines $i] -> mode]} continue
    set rows [list_table $lines [expr {$i + 1}]]
    if {[lindex $rows 0] ne {ports direction {outside the block} {inside the block}}} {
      error "the budget table of mode $mode has the columns [lindex $rows 0]"
    }
    set budgets {}
    foreach row [lrange $rows 1 end] {
      lassign $row names dir outside inside
      if {$dir ni {in out {in and out}} || ![regexp {^([\d.]+) ns$} $outside -> outside] \
        || ![regexp {^([\d.]+) ns$} $inside -> inside]} {
        error "cannot read the budget row '$row'"
      }
      lappend budgets [list [cell_names $names] $dir $outside $inside]
    }
    dict set tables $mode $budgets
  }
  foreach mode {func scan} {
    if {![dict exists $tables $mode]} {
      error "no port budget table of mode $mode in $file"
    }
  }
  return $tables
}

# The table's row for a port bit of a direction, or an empty list
proc budget_row {budgets bit dir} {
  regsub {\[\d+\]$} $bit {} name
  set found {}
  foreach row $budgets {
    lassign $row names row_dir
    if {$row_dir ne $dir && $row_dir ne "in and out"} continue
    foreach pattern $names {
      if {[string match $pattern $name]} {
        lappend found $row
        break
      }
    }
  }
  return $found
}

# Each mode's SDC against the budget tables
proc check_budgets {ports} {
  global handoff_dir
  set tables [budget_tables doc/integration.rst]
  foreach mode {func scan} {
    set file $handoff_dir/cfe_$mode.sdc
    set sdc [read_sdc_text $file]
    set period [dict get $sdc period]
    set uncertainty [dict get $sdc setup]
    set wrong {}
    set covered 0
    dict for {bit dir} $ports {
      if {$bit eq "clk" || $bit in [dict get $sdc constant] || $bit in [dict get $sdc asynchronous]} continue
      if {![dict exists $sdc delays $bit max] || ![dict exists $sdc delays $bit min]} {
        lappend wrong "$bit has no input or output delay"
        continue
      }
      set rows [budget_row [dict get $tables $mode] $bit $dir]
      if {[llength $rows] != 1} {
        lappend wrong "$bit is in [llength $rows] rows of the table"
        continue
      }
      lassign [lindex $rows 0] names row_dir outside inside
      set max [dict get $sdc delays $bit max]
      set min [dict get $sdc delays $bit min]
      if {abs($max - $outside) > 0.0005 || abs($min) > 0.0005} {
        lappend wrong "$bit has $max ns (min $min) in the SDC and $outside ns in the table"
      }
      if {abs($period - $uncertainty - $outside - $inside) > 0.0015} {
        lappend wrong "$bit: $inside ns inside is not $period - $uncertainty - $outside"
      }
      incr covered
    }
    judge [expr {![llength $wrong]}] \
      "mode $mode: the table's budgets of $covered ports are the SDC's delays, the rest of the $period ns period less $uncertainty ns[findings $wrong]"
  }
}

# Boundary constraints of the timing comparison
# The Liberty is written with port delays, loads, derates and source latency set aside, and its arcs
# leave out uncertainty. Both sides are therefore timed from the functional constraints without
# those, with every input arriving and every output required at the clock port's edge. The data
# inputs keep the SDC's driving cell, as the top's drivers stand in front of the model, and the
# clock gets the transition that the views were written with.
set constant_ports {}
set port_transition 0.05
proc read_boundary {} {
  global constant_ports cfe_scan_enable_free port_transition
  set wrapped {set_input_delay set_output_delay set_timing_derate set_clock_uncertainty set_driving_cell set_case_analysis}
  foreach command $wrapped {
    rename $command boundary_$command
  }
  foreach command {set_input_delay set_output_delay set_timing_derate set_clock_uncertainty} {
    proc $command {args} {}
  }
  proc set_driving_cell {args} {
    set ports {}
    foreach port [lindex $args end] {
      if {[get_name $port] ne "clk"} {
        lappend ports $port
      }
    }
    boundary_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
  proc set_case_analysis {value ports} {
    foreach port $ports {
      lappend ::constant_ports [get_name $port]
    }
    boundary_set_case_analysis $value $ports
  }
  set cfe_scan_enable_free 0
  read_sdc constraints/cfe_func.sdc
  foreach command $wrapped {
    rename $command {}
    rename boundary_$command $command
  }

  set inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ne "clk"} {
      lappend inputs $port
    }
  }
  set_input_delay 0 -clock clk $inputs
  set_output_delay 0 -clock clk [all_outputs]
  set_input_transition $port_transition [get_ports clk]
}

# {port {direction late early}}: an input's setup and hold, or an output's latest and earliest
# clock-to-output, from the slack at each port
proc port_figures {} {
  global constant_ports
  set period [get_property [get_clocks clk] period]
  set figures {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_name $port]
    if {$name eq "clk" || $name in $constant_ports} continue
    set max [get_property $port slack_max]
    set min [get_property $port slack_min]
    set late [expr {[string is double -strict $max] && abs($max) < 1e6 ? $period - $max : ""}]
    set early [expr {[string is double -strict $min] && abs($min) < 1e6 ? ([get_property $port direction] eq "input" ? -$min : $min) : ""}]
    dict set figures $name [list [get_property $port direction] $late $early]
  }
  return $figures
}

# A session of its own: the SDC of one mode on the hand-off netlist alone
if {$step eq "sdc"} {
  set mode $::env(CHECK_MODE)
  lassign [dict get $corner_files slow] cell_lib macro_suffix
  read_liberty $platform_dir/lib/$cell_lib.lib
  foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_$macro_suffix.lib
  }
  read_verilog $handoff_dir/cfe.v
  link_design cfe
  read_sdc $handoff_dir/cfe_$mode.sdc
  check_setup -verbose
  report_checks -path_delay max -format end -group_path_count 1
  puts "constraints of mode $mode read alone: [llength [all_clocks]] clock, period [get_property [get_clocks clk] period] ns"
  puts "check step $step done"
  exit
}

# A session of its own: flat timing of the database at one corner
if {$step eq "flat"} {
  set corner $::env(CHECK_CORNER)
  lassign [dict get $corner_files $corner] cell_lib macro_suffix
  read_db $database
  define_corners $corner
  read_liberty $platform_dir/lib/$cell_lib.lib
  foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_$macro_suffix.lib
  }
  read_boundary
  set_propagated_clock [all_clocks]
  if {$parasitics eq "spef"} {
    # The corner's copy of the SPEF, whose capacitance carries the corner's scale
    read_spef $handoff_dir/cfe_$corner.spef
    # Spare outputs drive no wire, and the spare tiehi's net has no load, so they are left out, as
    # are exactly the cells that VIEWS_UNLOADED names, each of which must show here without a load.
    utl::teeStringBegin
    report_parasitic_annotation -report_unannotated
    set annotation [utl::teeStringEnd]
    set unannotated {}
    set seen_unloaded {}
    set listed 0
    foreach line [split $annotation "\n"] {
      if {![regexp {^ (\S+)$} $line - pin]} continue
      incr listed
      set net [get_nets -quiet -of_objects [get_pins $pin]]
      set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}]
      set cell [file dirname $pin]
      if {!$loads && $cell in $unloaded_cells} {
        lappend seen_unloaded $cell
      } elseif {![string match spare_* $pin] || $loads} {
        lappend unannotated $pin
      }
    }
    foreach cell $unloaded_cells {
      if {$cell ni $seen_unloaded} {
        lappend unannotated "$cell (named as unloaded, not found so)"
      }
    }
    regexp {Found (\d+) unannotated drivers} $annotation - found
    judge [expr {[info exists found] && $found == $listed && ![llength $unannotated]}] \
      "the SPEF annotates every driver with a load at the $corner corner[findings $unannotated][expr {[llength $unloaded_cells] ? ", the unloaded cells [join $unloaded_cells {, }] aside" : ""}]"
  } else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
  }

  source scripts/clock_report.tcl
  set registers [register_clock_pins]
  set arrivals [pin_arrivals $registers arrival_max_rise]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]

  set slews {}
  foreach port [all_inputs] {
    if {[get_name $port] ni [concat clk $constant_ports]} {
      lappend slews [get_property $port slew_max]
    }
  }
  puts [format "input transition behind the SDC's driving cell at the %s corner: %.3f to %.3f ns" $corner \
    [tcl::mathfunc::min {*}$slews] [tcl::mathfunc::max {*}$slews]]

  set channel [open $check_dir/flat_$corner.tcl w]
  puts $channel [list set flat_mean $mean]
  puts $channel [list set flat_figures [port_figures]]
  close $channel
  puts [format "flat timing at the %s corner: %d registers, mean clock arrival %.3f ns" $corner [llength $registers] $mean]
  finish
}

# A session of its own: the Liberty of one corner as the top sees it, against flat timing and the
# integration notes' budgets
if {$step eq "model"} {
  set corner $::env(CHECK_CORNER)
  lassign [dict get $corner_files $corner] cell_lib macro_suffix voltage
  set liberty $handoff_dir/cfe_$corner.lib
  set header [string range [read_text $liberty] 0 2000]
  set library ""
  set nominal 0
  regexp {^library \((\w+)\)} $header -> library
  regexp {nom_voltage\s*:\s*([\d.]+);} $header -> nominal
  judge [expr {$library eq "cfe_$corner" && abs($nominal - $voltage) < 0.001}] \
    "cfe_$corner.lib is library $library at $nominal V, which should be cfe_$corner at $voltage V"

  # Pins of the model against the netlist's ports
  lassign [netlist_ports $handoff_dir/cfe.v] ports
  set wanted {}
  dict for {name value} $ports {
    lassign $value dir width
    foreach bit [bits $name $width] {
      dict set wanted $bit [dict get {in input out output inout inout} $dir]
    }
  }
  set pins {}
  foreach {-> pin direction} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : (\w+);} [read_text $liberty]] {
    dict set pins $pin $direction
  }
  set differ {}
  dict for {pin direction} $pins {
    if {![dict exists $wanted $pin] || [dict get $wanted $pin] ne $direction} {
      lappend differ "$pin $direction"
    }
  }
  dict for {pin direction} $wanted {
    if {![dict exists $pins $pin]} {
      lappend differ "$pin is missing"
    }
  }
  judge [expr {![llength $differ]}] "cfe_$corner.lib has the netlist's [dict size $wanted] port bits as pins, with their directions[findings $differ]"

  # The block as one instance of its Liberty cell
  set wrapper $check_dir/model_$corner.v
  set channel [open $wrapper w]
  puts $channel "module cfe_model_top ([join [dict keys $ports] {, }]);"
  set connections {}
  dict for {name value} $ports {
    lassign $value dir width
    set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $channel "  [dict get {in input out output inout inout} $dir] $range$name;"
    lappend connections ".$name\($name\)"
  }
  puts $channel "  cfe u_cfe ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_liberty $platform_dir/lib/$cell_lib.lib
  read_liberty $liberty
  read_verilog $wrapper
  link_design cfe_model_top
  read_boundary

  # With an ideal clock, the timer takes the block's own tree out of its arcs as well, so the clock is
  # propagated, as it is at the top after its tree is built.
  set_propagated_clock [all_clocks]
  set model [port_figures]

  set flat_file $check_dir/flat_$corner.tcl
  if {![file readable $flat_file]} {
    judge 0 "no flat figures at the $corner corner ($flat_file)"
    finish
  }
  source $flat_file
  set sdc [read_sdc_text $handoff_dir/cfe_func.sdc]

  # Liberty against flat timing, port by port
  set compared 0
  set differences {}
  set worst 0.0
  set worst_at ""
  set wrong {}
  dict for {port flat} $flat_figures {
    if {$port in [dict get $sdc asynchronous]} continue
    if {![dict exists $model $port]} {
      lappend wrong "$port is not in the Liberty"
      continue
    }
    foreach flat_value [lrange $flat 1 2] model_value [lrange [dict get $model $port] 1 2] kind {late early} {
      if {$flat_value eq "" && $model_value eq ""} continue
      if {$flat_value eq "" || $model_value eq ""} {
        lappend wrong "$port $kind: flat '$flat_value', Liberty '$model_value'"
        continue
      }
      set difference [expr {abs($flat_value - $model_value)}]
      lappend differences [expr {$difference * 1000}]
      incr compared
      if {$difference > $worst} {
        set worst $difference
        set worst_at "$port $kind, flat [format %.3f $flat_value], Liberty [format %.3f $model_value]"
      }
      if {$difference > $tolerance} {
        lappend wrong [format "%s %s: flat %.3f, Liberty %.3f ns" $port $kind $flat_value $model_value]
      }
    }
  }
  set sorted [lsort -real $differences]
  if {[llength $sorted]} {
    puts [format "differences at the %s corner: median %.1f ps, 95%% within %.1f ps, largest %.1f ps" $corner \
      [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted [expr {int(0.95 * ([llength $sorted] - 1))}]] [lindex $sorted end]]
  }
  set channel [open $check_dir/model_$corner.tcl w]
  puts $channel [list set model_figures $model]
  close $channel
  judge [expr {![llength $wrong] && $compared > 0}] [format \
    "%s corner: the Liberty's setup, hold and clock-to-output agree with flat timing within %.0f ps at %d figures (worst %.1f ps, %s)%s" \
    $corner [expr {$tolerance * 1000}] $compared [expr {$worst * 1000}] $worst_at [findings $wrong]]

  # Liberty against the budget tables, counted from the mean register clock arrival
  set budgets [dict get [budget_tables doc/integration.rst] func]
  set hold [dict get $sdc hold]
  set wrong {}
  set used {}
  dict for {port figures} $model {
    lassign $figures direction late early
    if {$port in [dict get $sdc asynchronous] || ($late eq "" && $early eq "")} continue
    set dir [expr {$direction eq "input" ? "in" : "out"}]
    set rows [budget_row $budgets $port $dir]
    if {[llength $rows] != 1} {
      lappend wrong "$port is in [llength $rows] rows of the table"
      continue
    }
    lassign [lindex $rows 0] names row_dir outside inside
    if {$dir eq "in"} {
      set inside_used [expr {$late eq "" ? "" : $late + $flat_mean}]
      set hold_margin [expr {$early eq "" ? "" : $flat_mean - $early - $hold}]
    } else {
      set inside_used [expr {$late eq "" ? "" : $late - $flat_mean}]
      set hold_margin [expr {$early eq "" ? "" : $early - $flat_mean - $hold}]
    }
    set group "[join $names {, }] ($dir)"
    if {$inside_used ne ""} {
      if {![dict exists $used $group] || $inside_used > [lindex [dict get $used $group] 0]} {
        dict set used $group [list $inside_used $inside $port]
      }
      if {$inside_used > $inside + 0.0005} {
        lappend wrong [format "%s takes %.3f ns inside, the table gives %.3f" $port $inside_used $inside]
      }
    }
    if {$hold_margin ne "" && $hold_margin < -0.0005} {
      lappend wrong [format "%s misses hold against a 0 ns outside minimum by %.3f ns" $port [expr {-$hold_margin}]]
    }
  }
  dict for {group value} $used {
    lassign $value inside_used inside port
    puts [format "budget at the %s corner: %-40s %.3f of %.3f ns inside (%s)" $corner $group $inside_used $inside $port]
  }
  judge [expr {![llength $wrong] && [dict size $used] > 0}] [format \
    "%s corner: the Liberty's arcs, from the mean register clock arrival %.3f ns, fit the table's budgets in mode func%s" \
    $corner $flat_mean [findings $wrong]]
  finish
}

# The constraints and the timing comparison run in fresh sessions of sta and openroad, which
# CHECK_STEP steers. Each session's verdicts become this session's, and one that stops early fails.
proc run_session {tool step variables} {
  global check_dir
  set name [join [concat $step [dict values $variables]] _]
  set log $check_dir/$name.log
  set ::env(CHECK_STEP) $step
  dict for {variable value} $variables {
    set ::env($variable) $value
  }
  set threads [expr {$tool eq "openroad" ? 2 : 1}]
  set status [catch {exec $tool -no_init -no_splash -threads $threads -exit scripts/check_views.tcl >& $log}]
  set output [expr {[file readable $log] ? [read_text $log] : ""}]
  set verdicts 0
  foreach line [split $output "\n"] {
    if {[regexp {^(PASS|FAIL) (.*)$} $line -> verdict what]} {
      judge [expr {$verdict eq "PASS"}] $what
      incr verdicts
    } elseif {[regexp {^(budget at the |input transition |flat timing at |differences at )} $line]} {
      puts $line
    }
  }
  set done [regexp -line "^check step $step done$" $output]
  if {$step eq "sdc"} {
    # The spare flops' clocks are tied low: their clock pins, and no other, may show as unclocked.
    set complaints {}
    set spare_clocks [llength [regexp -all -inline -line {^  spare_\S+_flop/CLK$} $output]]
    foreach line [regexp -all -inline -line {^.*(?:Warning|Error|WARNING|ERROR).*$} $output] {
      if {[regexp {^Warning: There are (\d+) unclocked register/latch pins\.$} $line - count] && $count == $spare_clocks} {
        continue
      }
      lappend complaints $line
    }
    judge [expr {!$status && $done && ![llength $complaints]}] \
      "cfe_[dict get $variables CHECK_MODE].sdc reads alone on the hand-off netlist in a fresh sta session, without a warning[findings $complaints]"
  } elseif {!$done || ($status && !$verdicts)} {
    judge 0 "the $name session did not finish, see $log"
  }
}

if {$step eq "all"} {
  file mkdir $check_dir
  foreach corner {slow fast} {
    file delete $check_dir/flat_$corner.tcl
  }
  if {[catch {check_files} message]} {
    judge 0 "static checks stopped: $message"
  }
  foreach {tool step variables} {
    sta sdc {CHECK_MODE func}
    sta sdc {CHECK_MODE scan}
    openroad flat {CHECK_CORNER slow}
    sta model {CHECK_CORNER slow}
    openroad flat {CHECK_CORNER fast}
    sta model {CHECK_CORNER fast}
  } {
    file delete $check_dir/[join [concat $step [dict values $variables]] _].log
    run_session $tool $step $variables
  }
  finish
}

puts "unknown CHECK_STEP $step"
exit 1
