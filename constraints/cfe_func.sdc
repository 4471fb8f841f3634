# Mulhouse-CFE functional mode, 122.88 MHz

# Clock
create_clock -name clk -period 8.138 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
# scan_mode is low in function, which selects the reset synchronizer's output over the raw reset.
set_case_analysis 0 [get_ports scan_mode]
# scan_en is low in function. The implementation flow sets cfe_scan_enable_free so that shift paths
# are timed at this clock too and get their hold repair.
if {![info exists cfe_scan_enable_free] || !$cfe_scan_enable_free} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # With scan_en free, its own paths would ask for a 4.5 ns tree to every scan flop. It changes only
  # ahead of a shift at 25 MHz, so its paths get four functional periods (32.6 ns) to settle.
  set_multicycle_path -setup 4 -from [get_ports scan_en]
  set_multicycle_path -hold 3 -from [get_ports scan_en]
}

# Board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets against the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set test_port_budget 3.3

# Sample stream
set_input_delay {*}$outside -max 3.3 [get_ports {smp_data[*] smp_valid}]
set_input_delay {*}$outside -min 0.0 [get_ports {smp_data[*] smp_valid}]
set_output_delay {*}$outside -max 3.3 [get_ports smp_ready]
set_output_delay {*}$outside -min 0.0 [get_ports smp_ready]

# Configuration and descriptor packets
set_input_delay {*}$outside -max 3.7 [get_ports {cmd_data[*] cmd_last cmd_valid}]
set_input_delay {*}$outside -min 0.0 [get_ports {cmd_data[*] cmd_last cmd_valid}]
set_output_delay {*}$outside -max 3.7 [get_ports cmd_ready]
set_output_delay {*}$outside -min 0.0 [get_ports cmd_ready]

# Results
set_input_delay {*}$outside -max 4.1 [get_ports res_ready]
set_input_delay {*}$outside -min 0.0 [get_ports res_ready]
set_output_delay {*}$outside -max 4.1 [get_ports {res_data[*] res_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {res_data[*] res_valid}]

# Reset, test and SRAM BIST
set south_inputs [get_ports {rst_n scan_mode scan_en bist_en bist_sel[*] bist_addr[*] bist_data[*] bist_men bist_wen bist_ren}]
set_input_delay {*}$outside -max 3.3 $south_inputs
set_input_delay {*}$outside -min 0.0 $south_inputs
set_output_delay {*}$outside -max 3.3 [get_ports {bist_fail[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {bist_fail[*]}]

# rst_n is asynchronous and reaches only the synchronizer's clears here. Its release is retimed by the
# synchronizer, so removal is not checked and assertion keeps a bound of one period.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 8.138
set_false_path -hold -from [get_ports rst_n]

# Aligner settings to the window flags
# The paths from shift to used get two cycles, because used never loads in the cycle after a start, whose
# end loads shift. The previous span's reads end at least 744 cycles before a start, the new span's first
# group reaches row_emit four cycles after it, and the bench's aligner settings check (make bench-internal)
# fails a run on a used load in that cycle.
set_multicycle_path -setup 2 -from [get_cells {u_aligner.shift[*]$_DFF_PN0_}] -to [get_cells {u_aligner.used[*]$_DFF_PN0_}]
set_multicycle_path -hold 1 -from [get_cells {u_aligner.shift[*]$_DFF_PN0_}] -to [get_cells {u_aligner.used[*]$_DFF_PN0_}]
