include = "signoff/tsn_tx.limits.toml"
design = "design.json"

[files]
synth = "build/tsn_tx/synth.v"
def = "build/tsn_tx/final.def"
gds = "build/tsn_tx/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsn_tx/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsn_tx/shift.sdc"]

# functional budgets also hold while shifting
[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "gmii*"
modes = ["shift"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "time_*"
modes = ["shift"]
input_ns = [0.0, 4.4]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# scan pins in func, with the south edge's budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "tx_port"
lef = "build/tx_port/views/tx_port.lef"
gds = "build/tx_port/final.gds"
lib = { slow = "build/tx_port/views/tx_port_slow.lib", typical = "build/tx_port/views/tx_port_typ.lib", fast = "build/tx_port/views/tx_port_fast.lib" }
