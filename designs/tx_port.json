{
  "top": "tx_port",
  "files": [
    "rtl/tsn_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x48.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_512x64.sv",
    "rtl/gate_divider.sv",
    "rtl/gate_walkers.sv",
    "rtl/gate_engine.sv",
    "rtl/cbs_shaper.sv",
    "rtl/tx_select.sv",
    "rtl/mac_merge.sv",
    "rtl/staging_fifo.sv",
    "rtl/rd_port.sv",
    "rtl/desc_prefetch.sv",
    "rtl/frame_fetch.sv",
    "rtl/port_csr.sv",
    "rtl/tx_port.sv"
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
      "rtl/time_dist.sv",
      "rtl/axi_rd_mgr.sv",
      "rtl/cfg_bridge.sv",
      "rtl/csr_fabric.sv",
      "rtl/top_csr.sv",
      "rtl/tsn_tx.sv",
      "tb/tsn_tx_tb.sv"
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
    "seconds": 10,
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/tsn_model.py",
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
