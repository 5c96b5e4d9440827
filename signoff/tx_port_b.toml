include = ["signoff/tx_port.limits.toml", "signoff/tx_port.power.toml"]
name = "tx_port_b"
design = "designs/tx_port_b.json"

# Stepping B: the metal-only change of stepping A's routed slice
[files]
synth = "build/stepb/tx_port/synth.v"
def = "build/stepb/tx_port/final.def"
gds = "build/stepb/tx_port/final.gds"

# Only spare cells are rewired, so every cell, place and layer through Cont stays as in stepping A
# The change may use Metal1 to Metal5 and Via1 to Via4; the supply layers above stay as they are.
[frozen]
start = "build/tx_port/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1"]
reason = "stepping B is a metal-only change of Metal1 to Metal5 and Via1 to Via4; spare cells are rewired in place"

[[mode]]
name = "func"
sdc = ["constraints/tx_port/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tx_port/shift.sdc"]

# port drive and load, every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 15

# read port, register bus and time: 5.2 ns taken by the top, 2.8 ns left in the slice
[[timing.port]]
name = "rd_*"
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]

[[timing.port]]
name = "csr_*"
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]

[[timing.port]]
name = "time_*"
input_ns = [0.0, 5.2]

# port transmit: the top's 3.2 ns plus 0.4 ns of wire to the south pins
[[timing.port]]
name = "gmii_*"
output_ns = [0.0, 3.6]

# scan pins beside the GMII pins in func, the tester budget in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# structure
[[allow]]
what = "unread_input"
names = ["rd_rlast"]
reason = "the slice counts each burst's beats from its length, so the last flag carries nothing it needs"

# crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset.meta", "u_reset.sync"]
modes = ["func"]
reason = "the raw core reset, asserted without a clock and released through the slice's own synchronizer"

# scan stitched in the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by place after the first global placement, with the scan outputs gated by scan_en"
