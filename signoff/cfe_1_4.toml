# Release 1.4: the beat sequence number, as a metal-only change of release 1.3's final layout
include = "signoff/cfe.limits.toml"
design = "eco/beat_number/design.json"
patience = 4

[files]
synth = "build/eco/synth/1_synth.v"
odb = "build/eco/8_final.odb"
gds = "build/eco/8_final.gds"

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

# The start is release 1.3's final database as make rebuilds it; the ECO stops unless it has run
# r32's MD5. Via4 and every layer above it stay as they were, so only Metal1 to Metal4 and Via1 to
# Via3 may change. The change uses these cells, each in place and with its master, so none of them
# changes a kept item, and the command takes an except name only where it matches a change:
#   spare_lanes_27_flop, _nand2_0, _inv_0, _mux2, _buf: bit 0, the delivery term, its XOR and the
#     port buffer of res_data[13]
#   spare_lanes_21_flop, _nand2_0, _inv_1, _xor2, _buf: bit 1, its carry and XOR, res_data[14]
#   spare_lanes_24_flop, _nand2_0, _inv_0, _xor2, _buf: bit 2, its carry and XOR, res_data[15]
#   cfe, cfe_8889, cfe_8890: the tie cells that held res_data[13], [14] and [15] low, left in place
#     with their outputs disconnected
[frozen]
start = "build/cfe/8_final.odb"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# Power at the workload's activity, the project's own target as for release 1.3
[[goal]]
figure = "power_mw"
max = 45.0
