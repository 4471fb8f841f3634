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
# Via3 may change.
[frozen]
start = "build/cfe/8_final.odb"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = [
  # bit 0 and the delivery term: flop, port buffer of res_data[13], nand2 and inv of res_valid and res_ready, xor2
  "spare_lanes_27_flop", "spare_lanes_27_buf", "spare_lanes_27_nand2_0", "spare_lanes_27_inv_0", "spare_lanes_27_xor2",
  # bit 1: flop, port buffer of res_data[14], nand2 and inv of the carry, xor2
  "spare_lanes_21_flop", "spare_lanes_21_buf", "spare_lanes_21_nand2_0", "spare_lanes_21_inv_0", "spare_lanes_21_xor2",
  # bit 2: flop, port buffer of res_data[15], nand2 and inv of the carry, xor2
  "spare_lanes_24_flop", "spare_lanes_24_buf", "spare_lanes_24_nand2_0", "spare_lanes_24_inv_0", "spare_lanes_24_xor2",
  # tie cells that held res_data[13], res_data[14] and res_data[15] low, left in place and disconnected
  "cfe", "cfe_8889", "cfe_8890",
]
reason = "release 1.4's beat sequence number is wired from spare cells of modules lanes_27, lanes_21 and lanes_24 (flop, buf_4, nand2_0, inv_0 and xor2 of each: the counter, its delivery term and incrementer, and the port buffers of res_data[15:13]); the three tie cells that held those pins low stay in place with their outputs disconnected"

[[goal]]
figure = "power_mw"
max = 45.0
