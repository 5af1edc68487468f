{
  "top": "rca_slice_1300",
  "files": [
    "rtl/rca_pkg.sv",
    "rtl/rca_sync.sv",
    "rtl/rca_reset_sync.sv",
    "rtl/rca_clock_gate.sv",
    "rtl/rca_sram_256x128.sv",
    "rtl/slice/rca_slice_merge.sv",
    "rtl/slice/rca_slice_walker.sv",
    "rtl/slice/rca_slice_bank.sv",
    "rtl/slice/rca_slice_check.sv",
    "rtl/slice/rca_slice_counters.sv",
    "rtl/slice/rca_slice_front.sv",
    "rtl/slice/rca_slice_shadow.sv",
    "rtl/slice/rca_slice_wbq.sv",
    "rtl/rca_slice_1300.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7692,
      "target_ns": 0.7692
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rca_tb",
    "defines": {
      "RCA_DUT": "rca_top_1300"
    },
    "instance": "dut.u_slice_0",
    "files": [
      "rtl/top/rca_reset_tree.sv",
      "rtl/top/rca_dlg_ingress.sv",
      "rtl/top/rca_region_table.sv",
      "rtl/top/rca_broadcast.sv",
      "rtl/top/rca_close_engine.sv",
      "rtl/top/rca_head_queue.sv",
      "rtl/top/rca_half_merge.sv",
      "rtl/top/rca_sequence.sv",
      "rtl/top/rca_egress.sv",
      "rtl/top/rca_error_log.sv",
      "rtl/top/rca_regs.sv",
      "rtl/top/rca_reg_crossing.sv",
      "rtl/top/rca_ahb_slave.sv",
      "rtl/rca_top_1300.sv",
      "tb/models/fakeram_256x128.sv",
      "model/rca_ref_model.sv",
      "tb/rca_scoreboard.sv",
      "tb/rca_ahb_master.sv",
      "tb/rca_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stream",
      "+test=r1_cpl_overtake",
      "+test=close_load",
      "+test=reset_clk",
      "+test=reset_ahb",
      "+test=reset_both",
      "+test=errors",
      "+test=egress_half",
      "+test=evict",
      "+test=workload +seed=2",
      "+test=close_load +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rca_ref_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
