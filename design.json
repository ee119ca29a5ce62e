{
  "top": "ceq_top",
  "files": [
    "rtl/ceq_clock_gate.sv",
    "rtl/ceq_reset_sync.sv",
    "rtl/ceq_sram_2048x64.sv",
    "rtl/ceq_sram_256x32.sv",
    "rtl/ceq_skid_buffer.sv",
    "rtl/ceq_recip.sv",
    "rtl/ceq_band.sv",
    "rtl/ceq_lane.sv",
    "rtl/ceq_out.sv",
    "rtl/ceq_rx_writer.sv",
    "rtl/ceq_frame_ctrl.sv",
    "rtl/ceq_hdr_corr.sv",
    "rtl/ceq_interp.sv",
    "rtl/ceq_axil_regs.sv",
    "rtl/ceq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 11.111, "target_ns": 11.111},
    {"port": "aclk", "period_ns": 22.222, "target_ns": 22.222}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "aresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "ceq_tb",
    "files": [
      "tb/ceq_tb_axi_master.sv",
      "tb/ceq_tb_dft_engine.sv",
      "tb/ceq_tb_symbol_checker.sv",
      "tb/ceq_tb_sync_driver.sv",
      "tb/ceq_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=3",
      "+test=constellations",
      "+test=lowsnr",
      "+test=signflip",
      "+test=settings +turnaround=30000",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=malformed_sync",
      "+test=malformed_dft",
      "+test=registers",
      "+test=longecho"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ceq_model/lanes.py",
  "macros": ["RM_IHPSG13_1P_2048x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/ceq_func.sdc"]},
  "goal": {"figure": "bench_frame_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
