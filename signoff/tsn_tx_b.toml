include = ["signoff/tsn_tx.limits.toml", "signoff/tsn_tx.power.toml"]
name = "tsn_tx_b"
design = "designs/tsn_tx_b.json"

# Stepping B: the top of stepping A with the changed slices
[files]
synth = "build/tsn_tx/synth.v"
def = "build/stepb/tsn_tx/final.def"
gds = "build/stepb/tsn_tx/final.gds"

# The top's own cells and wires stay exactly as in stepping A
# Its routed DEF is stepping A's, byte for byte, which the frozen check refuses as a start, so
# the check starts from stepping A's routed netlist and judges the netlist kinds.
[frozen]
start = "build/tsn_tx/final.v"
keep = ["ports", "netlist", "clock_tree"]
reason = "stepping B changes only the slices, whose pins and outline stay as in stepping A"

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

# The kit's extra rules run on one core and had not ended after 90 minutes at the top; the
# release bars leave them out over 10,000 cells, as here
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "tx_port"
lef = "build/stepb/tx_port/views/tx_port.lef"
gds = "build/stepb/tx_port/final.gds"
lib = { slow = "build/stepb/tx_port/views/tx_port_slow.lib", typical = "build/stepb/tx_port/views/tx_port_typ.lib", fast = "build/stepb/tx_port/views/tx_port_fast.lib" }
report = "build/signoff/tx_port_b/report.json"

# structure
[[allow]]
what = "constant_output"
names = ["axi_arsize", "axi_arburst", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "every read is an INCR burst of 64-bit beats and at most 12 beats, so arlen is at most 11 and size, burst type and the upper length bits are fixed"

# The long time run takes over a minute, too long for every netlist start of the gate
# simulation, so it runs as a bench of its own for coverage and mutants
[[extra_bench]]
top = "tsn_tx_tb"
files = ["build/stepb/src/tb/tsn_tx_tb.sv"]
defines = ["STEPPING_B"]
plusargs = ["+test=long_time +seed=12"]
timescale = "1ns/1ps"

# counters, ring registers, lookahead, frame buffer regions and line rate, on stepping B's sources
[[extra_bench]]
top = "tsn_tx_more_tb"
files = ["build/stepb/src/tb/tsn_tx_more_tb.sv"]
defines = ["STEPPING_B"]
plusargs = ["+test=counters +seed=21", "+test=queue_regs +seed=22", "+test=lookahead_short +seed=23",
            "+test=lookahead_change +seed=24", "+test=lookahead_step +seed=25", "+test=lookahead_limits +seed=26",
            "+test=region_sizes +seed=27", "+test=region_wrap +seed=28", "+test=cut_through +seed=29",
            "+test=bounds +seed=30", "+test=back_to_back +seed=31", "+test=line_rate +seed=32"]
timescale = "1ns/1ps"

# port enable with a change of PREEMPT_EN, reads split at a 4 KB line under long latency, cuts for
# express frames, forward time steps, lists of zero intervals, the credit of idle shaped queues and
# 64-byte frames at line rate whose words come in two bursts, the gate-open latency after short
# closed times, long cut-through frames in a loaded buffer, the gate-open latency and MAC hold after
# long runs of short entries, and frames of 97 to 1,518 octets that start beside loaded queues of
# all four ports at the reset CT_THRESHOLD
[[extra_bench]]
top = "tsn_tx_more_tb"
files = ["build/stepb/src/tb/tsn_tx_more_tb.sv"]
defines = ["STEPPING_B"]
plusargs = ["+test=preempt_enable +seed=33", "+test=page_latency +seed=34", "+test=cut_window +seed=35",
            "+test=step_forward +seed=36", "+test=zero_list +seed=37", "+test=idle_credit +seed=38",
            "+test=split_tail +seed=39", "+test=short_close +seed=40", "+test=loaded_cut +seed=41",
            "+test=short_run +seed=42", "+test=loaded_start +seed=43"]
timescale = "1ns/1ps"

# crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.meta", "u_core_reset.sync"]
modes = ["func"]
reason = "the raw core reset, released through the top's core-clock synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.meta", "u_reg_reset.sync"]
modes = ["func"]
reason = "the raw register-port reset, released through the register-clock synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_port*.core_rst_n"]
modes = ["func"]
reason = "the raw core reset runs to each slice, which releases it through its own synchronizer, checked at the slice's level"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.acknowledge", "u_bridge.request"]
reason = "request and acknowledge toggles of the register port handshake between reg_clk and core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_addr", "u_bridge.hold_we", "u_bridge.hold_wdata", "u_bridge.hold_rdata", "u_bridge.hold_err"]
reason = "held fields of the register transfer, taken only after the synchronized request or acknowledge toggle shows them stable"

# scan stitched in the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by place after the first global placement, with the scan outputs gated by scan_en"
