# Release 1.4's final database: DEF, netlist, extracted wires, and the timing of the counter's paths

source flow/settings.tcl
source scripts/clock_report.tcl

set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/eco"}]
set ::clock_tree_built 1
load_stage $eco_dir/eco_routed.odb

check_placement -verbose
check_supplies
source eco/beat_number/gap_tracks.tcl
puts [gap_tracks]
write_db $eco_dir/8_final.odb
write_sdc -no_timestamp $eco_dir/8_final.sdc
write_def $eco_dir/8_final.def
write_verilog -remove_cells $fill_cells $eco_dir/8_final.v

# Timing on extracted wires, both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/8_final.spef
read_extracted $eco_dir/8_final.spef
report_corner_slack "release 1.4, extracted"
report_reset_slack "release 1.4, extracted"
clock_report "release 1.4, extracted"

# The counter's paths: into its flops, from them to the pins, and their clears
set flops [get_cells {spare_lanes_27_flop spare_lanes_21_flop spare_lanes_24_flop}]
set pins [get_ports {res_data[13] res_data[14] res_data[15]}]
foreach corner {slow fast} side {max min} {
  puts "== counter, $corner corner, [expr {$side eq "max" ? "setup" : "hold"}]"
  report_checks -path_delay $side -corner $corner -to [get_pins -of_objects $flops -filter "lib_pin_name == D"] \
    -group_path_count 3 -format end
  report_checks -path_delay $side -corner $corner -to $pins -group_path_count 3 -format end
  report_checks -path_delay $side -corner $corner -through [get_nets {beat_number_delivery_n}] -format end
  report_checks -path_delay $side -corner $corner -to [get_pins -of_objects $flops -filter "lib_pin_name == D"]
}
puts "== counter clocks"
set mean [mean_register_arrival]
foreach flop {spare_lanes_27_flop spare_lanes_21_flop spare_lanes_24_flop} {
  set pin [get_pins $flop/CLK]
  puts [format "%s/CLK on %s: late arrival %.3f ns, register mean %.3f ns" $flop [get_full_name [get_nets -of_objects $pin]] \
    [get_property $pin arrival_max_rise] $mean]
}
puts "== counter clears"
report_checks -path_delay max -corner slow -to [get_pins -of_objects $flops -filter "lib_pin_name == RESET_B"] \
  -group_path_count 3 -format end
report_checks -path_delay min -corner fast -to [get_pins -of_objects $flops -filter "lib_pin_name == RESET_B"] \
  -group_path_count 3 -format end
