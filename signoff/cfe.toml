# Release 1.5: a new layout of the patched sources in build/src (make source)
include = "signoff/cfe.limits.toml"
design = "release/1_5/design.json"
patience = 4

[files]
synth = "build/cfe/1_synth.v"
odb = "build/cfe/8_final.odb"
gds = "build/cfe/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cfe_func.sdc", "constraints/cfe_scan_ports.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/cfe_scan.sdc", "constraints/cfe_scan_ports.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, released through cfe_reset_sync"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[allow]]
what = "constant_output"
names = ["res_data[62]", "res_data[63]"]
reason = "the amplitude never exceeds 11,585 (the square root of a power below 2^27), so its two top bits are 0"

# Power at the workload's activity, the target of the power recovery for release 1.2 (a clock tree
# built to its sinks' need); it is this project's target, not the specification's
[[goal]]
figure = "power_mw"
max = 45.0
