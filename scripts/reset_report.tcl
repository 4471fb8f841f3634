# Recovery at the slow corner and removal at the fast corner, in one mode (RESET_MODE func or scan),
# on one stage's database (RESET_DB), with its SPEF where there is one (RESET_SPEF)

source flow/settings.tcl

set db $::env(RESET_DB)
set mode $::env(RESET_MODE)
if {![file readable $db]} {
  utl::error FLW 80 "cannot read $db"
}
read_db $db
read_libraries
set_parasitics
set ::clock_tree_built [expr {[llength [get_cells -quiet -filter "ref_name =~ sg13g2_buf_*" clkbuf_band_*]] > 0}]
set files(func) {constraints/cfe_func.sdc constraints/cfe_scan_ports.sdc}
set files(scan) {constraints/cfe_scan.sdc constraints/cfe_scan_ports.sdc}
if {![info exists files($mode)]} {
  utl::error FLW 81 "unknown mode $mode"
}
foreach file $files($mode) {
  read_sdc $file
}
if {[info exists ::env(RESET_SPEF)] && $::env(RESET_SPEF) ne ""} {
  read_extracted $::env(RESET_SPEF)
  set source "extracted"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set source "global route"
} else {
  estimate_parasitics -placement
  set source "placement"
}
report_reset_slack "[file tail $db], mode $mode, $source parasitics"
report_checks -path_delay max -corner slow -path_group asynchronous -format full_clock_expanded -digits 3
report_checks -path_delay min -corner fast -path_group asynchronous -format full_clock_expanded -digits 3
