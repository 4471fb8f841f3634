# Hand-off views from the final database: VIEW=lef, spef, netlist or liberty (with VIEW_CORNER)

source flow/settings.tcl

set view $::env(VIEW)
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

if {$view eq "lef"} {
  read_db $build_dir/8_final.odb
  write_abstract_lef -bloat_occupied_layers $handoff_dir/cfe.lef
  exit
}

if {$view eq "netlist"} {
  read_db $build_dir/8_final.odb
  write_verilog -remove_cells $fill_cells $handoff_dir/cfe.v
  exit
}

if {$view eq "spef"} {
  read_db $build_dir/8_final.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $handoff_dir/cfe.spef
  exit
}

# Liberty of one corner, in a session with only that corner loaded, so that the fast view cannot
# take the slow corner's clock-to-output
set corner $::env(VIEW_CORNER)
set files [dict create slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $files $corner] cell_lib macro_suffix
read_db $build_dir/8_final.odb
define_corners $corner
read_liberty $platform_dir/lib/$cell_lib.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_$macro_suffix.lib
}
set ::clock_tree_built 1
set cfe_scan_enable_free 0
# The model is written without the clock port's driving cell, which would count into every arc and
# make hold at the top look better than flat timing: set_driving_cell is wrapped while the
# constraints are read, so that it leaves the clock port out.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set ports {}
  foreach port [lindex $args end] {
    if {[get_name $port] ne "clk"} {
      lappend ports $port
    }
  }
  sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
read_sdc constraints/cfe_func.sdc
read_sdc constraints/cfe_scan_ports.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
read_spef $handoff_dir/cfe.spef

# The constraints as read, with the port budgets resolved against this layout's clock arrival
if {$corner eq "slow"} {
  write_sdc -no_timestamp $handoff_dir/cfe_func.sdc
}

# The model would count the source latency into every arc otherwise
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name cfe_$corner -cell_name cfe $handoff_dir/cfe_$corner.lib
