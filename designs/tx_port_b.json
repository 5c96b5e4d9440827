{
  "top": "tx_port",
  "files": [
    "build/stepb/src/rtl/tsn_pkg.sv",
    "build/stepb/src/rtl/clock_gate.sv",
    "build/stepb/src/rtl/sync_2ff.sv",
    "build/stepb/src/rtl/reset_sync.sv",
    "build/stepb/src/rtl/sram_256x48.sv",
    "build/stepb/src/rtl/sram_256x64.sv",
    "build/stepb/src/rtl/sram_512x64.sv",
    "build/stepb/src/rtl/gate_divider.sv",
    "build/stepb/src/rtl/gate_walkers.sv",
    "build/stepb/src/rtl/gate_engine.sv",
    "build/stepb/src/rtl/cbs_shaper.sv",
    "build/stepb/src/rtl/tx_select.sv",
    "build/stepb/src/rtl/mac_merge.sv",
    "build/stepb/src/rtl/staging_fifo.sv",
    "build/stepb/src/rtl/rd_port.sv",
    "build/stepb/src/rtl/desc_prefetch.sv",
    "build/stepb/src/rtl/frame_fetch.sv",
    "build/stepb/src/rtl/port_csr.sv",
    "build/stepb/src/rtl/tx_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8,
      "target_ns": 8
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tsn_tx_tb",
    "files": [
      "build/stepb/src/rtl/time_dist.sv",
      "build/stepb/src/rtl/axi_rd_mgr.sv",
      "build/stepb/src/rtl/cfg_bridge.sv",
      "build/stepb/src/rtl/csr_fabric.sv",
      "build/stepb/src/rtl/top_csr.sv",
      "build/stepb/src/rtl/tsn_tx.sv",
      "build/stepb/src/tb/tsn_tx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=gate_latency +seed=2",
      "+test=preempt +seed=3",
      "+test=list +seed=4",
      "+test=guard +seed=5",
      "+test=time +seed=6",
      "+test=burst +seed=7",
      "+test=cbs +seed=8",
      "+test=reset +seed=9",
      "+test=regs +seed=10",
      "+test=latency +seed=11",
      "+test=tear +seed=13"
    ],
    "defines": [
      "STEPPING_B"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/stepb/src/model/tsn_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tx_port.tcl",
    "sdc": [
      "constraints/tx_port/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_frame",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
