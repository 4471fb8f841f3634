# Finishing: fill cells, final database, DEF for the GDS stream, netlist

source flow/settings.tcl
source scripts/clock_report.tcl

set ::clock_tree_built 1
load_stage $build_dir/$::env(FINISH_FROM).odb

# Plain fill only, because the kit's decap cells break M1.b next to some cells
filler_placement $fill_cells
check_placement -verbose
add_supply_connections
check_supplies

save_stage 8_final
write_def $build_dir/8_final.def
write_verilog -remove_cells $fill_cells $build_dir/8_final.v

# Timing on extracted wires, both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/8_final.spef
read_extracted $build_dir/8_final.spef
report_corner_slack "final, extracted"
clock_report "final, extracted"
