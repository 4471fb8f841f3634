# Hand-off views of one database: VIEW=lef, netlist, spef, sdc (with VIEW_MODE) or liberty (with VIEW_CORNER)

source flow/settings.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set view $::env(VIEW)
set database [setting VIEWS_DB $build_dir/8_final.odb]
set handoff_dir [setting HANDOFF $build_dir/handoff]
set parasitics [setting VIEWS_PARASITICS spef]
file mkdir $handoff_dir
if {![file readable $database]} {
  utl::error FLW 60 "cannot read $database"
}
read_db $database
set block [ord::get_db_block]

# Abstract
# write_abstract_lef bloats the bounding box of each occupied layer, which reaches about 5 um past
# the west and south edges and stops 1 um short of the east edge, and it covers TopMetal1 and
# TopMetal2 whole. Its obstructions are replaced by the outline on Metal1 to Metal5 and by the
# supply wires themselves on TopMetal1, so the top can reach the TopMetal2 supply pins.
if {$view eq "lef"} {
  set lef $handoff_dir/cfe.lef
  write_abstract_lef -bloat_occupied_layers $lef.tool

  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set outline [format "%.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  set obstruction "  OBS\n"
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    append obstruction "    LAYER $layer ;\n      RECT $outline ;\n"
  }
  append obstruction "    LAYER TopMetal1 ;\n"
  set wires 0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
        append obstruction [format "      RECT %.3f %.3f %.3f %.3f ;\n" [expr {[$box xMin] / double($dbu)}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        incr wires
      }
    }
  }
  if {!$wires} {
    utl::error FLW 61 "no TopMetal1 supply wires in $database"
  }
  append obstruction "  END\n"

  set channel [open $lef.tool]
  set text [read $channel]
  close $channel
  if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text span]} {
    utl::error FLW 62 "no obstruction section in the abstract that write_abstract_lef wrote"
  }
  set text [string replace $text [expr {[lindex $span 0] + 1}] [lindex $span 1] $obstruction]
  set channel [open $lef w]
  puts -nonewline $channel $text
  close $channel
  file delete $lef.tool
  puts "abstract: $lef, outline $outline, $wires TopMetal1 supply wires as obstructions"
  exit
}

# Netlists, with and without supply pins, fill left out
if {$view eq "netlist"} {
  write_verilog -remove_cells $fill_cells $handoff_dir/cfe.v
  write_verilog -include_pwr_gnd -remove_cells $fill_cells $handoff_dir/cfe_pg.v
  exit
}

# Parasitics of a routed database
# The platform has one rules file (rcx_patterns.rules, a single process corner). The slow and fast
# corners take its capacitance times 1.12 and 0.88 (flow/settings.tcl), so the nominal SPEF goes
# out with a copy for each corner whose C_UNIT carries the scale.
if {$view eq "spef"} {
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
      break
    }
  }
  if {!$routed} {
    utl::error FLW 63 "$database has no routed wires to extract"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $handoff_dir/cfe.spef
  foreach corner [dict keys $corner_cap_scale] {
    corner_spef $handoff_dir/cfe.spef $corner
  }
  exit
}

# Parasitics for the timing views: the hand-off SPEF, or placement estimates on an unrouted
# database (VIEWS_PARASITICS=placement, for development only)
proc load_parasitics {} {
  global parasitics handoff_dir
  if {$parasitics eq "spef"} {
    read_extracted $handoff_dir/cfe.spef
  } elseif {$parasitics eq "placement"} {
    set_parasitics
    estimate_parasitics -placement
  } else {
    utl::error FLW 64 "VIEWS_PARASITICS must be spef or placement, not $parasitics"
  }
}

# Constraints of one mode, resolved
# The port budgets count from the register nearest the mean clock arrival, which the SDC finds
# when it is read, so parasitics come first. Both corners are loaded, so that the register is
# near the mean at each.
if {$view eq "sdc"} {
  set mode $::env(VIEW_MODE)
  set files [dict create func {constraints/cfe_func.sdc constraints/cfe_scan_ports.sdc} \
    scan {constraints/cfe_scan.sdc constraints/cfe_scan_ports.sdc}]
  if {![dict exists $files $mode]} {
    utl::error FLW 65 "VIEW_MODE must be func or scan, not $mode"
  }
  read_libraries
  load_parasitics
  set ::clock_tree_built 1
  set cfe_scan_enable_free 0
  foreach file [dict get $files $mode] {
    read_sdc $file
  }
  write_sdc -no_timestamp $handoff_dir/cfe_$mode.sdc
  exit
}

if {$view ne "liberty"} {
  utl::error FLW 66 "VIEW must be lef, netlist, spef, sdc or liberty, not $view"
}

# Liberty of one corner, in a session with only that corner loaded, so that the fast view cannot
# take the slow corner's clock-to-output
set corner $::env(VIEW_CORNER)
set files [dict create slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
if {![dict exists $files $corner]} {
  utl::error FLW 67 "VIEW_CORNER must be slow or fast, not $corner"
}
lassign [dict get $files $corner] cell_lib macro_suffix

define_corners $corner
read_liberty $platform_dir/lib/$cell_lib.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_$macro_suffix.lib
}
load_parasitics
set ::clock_tree_built 1
set cfe_scan_enable_free 0
set port_transition 0.05

# The model is written without driving cells. A driving cell's delay counts into every arc of its
# port, on top of the top's own driver, and the clock port's into every arc of the block, which makes
# hold at the top look better than flat timing. Every input gets a 50 ps transition instead, which
# the SDC's sg13g2_buf_4 gives on a short port net.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/cfe_func.sdc
read_sdc constraints/cfe_scan_ports.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_input_transition $port_transition [all_inputs]

# A load set after the parasitics is timed only once they are read again
load_parasitics
set liberty $handoff_dir/cfe_$corner.lib
write_timing_model -library_name cfe_$corner -cell_name cfe $liberty

# write_timing_model gives the supply ports as signal inputs, which the netlist does not have, so
# they are taken out of the model.
set channel [open $liberty]
set text [read $channel]
close $channel
set removed [regsub -all {\n    pin\("(VDD|VSS)"\) \{\n      direction : input;\n      capacitance : [\d.]+;\n    \}} $text {} text]
if {$removed != 2} {
  utl::error FLW 68 "expected the supply pins VDD and VSS in $liberty, found $removed"
}
set channel [open $liberty w]
puts -nonewline $channel $text
close $channel
