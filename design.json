{
  "top": "ebla_dds",
  "files": [
    "rtl/ebla_pkg.sv",
    "rtl/ebla_sync.sv",
    "rtl/ebla_reset_sync.sv",
    "rtl/ebla_clock_gate.sv",
    "rtl/ebla_sram_2048x64.sv",
    "rtl/ebla_bank_group.sv",
    "rtl/ebla_lane.sv",
    "rtl/ebla_aligner.sv",
    "rtl/ebla_cell_table.sv",
    "rtl/ebla_ingress.sv",
    "rtl/ebla_drain.sv",
    "rtl/ebla_async_fifo.sv",
    "rtl/ebla_out_stream.sv",
    "rtl/ebla_bist_bus.sv",
    "rtl/ebla_dds.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 11.76, "target_ns": 11.76},
    {"port": "clk_out", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_out_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ebla_dds_tb",
    "files": ["tb/ebla_dds_tb.sv"],
    "inc": [],
    "data": ["tests/cases/model_in.hex", "tests/cases/model_out.hex"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=boundary",
      "+test=close",
      "+test=backpressure,out_clock_stop",
      "+test=config",
      "+test=saturate",
      "+test=bist,bist_after_reset",
      "+test=reset_core,reset_during_bist",
      "+test=reset_out",
      "+test=reset_overlap",
      "+test=model"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ebla_model.py",
  "macros": ["RM_IHPSG13_1P_2048x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/ebla_dds.sdc"]},
  "goal": {"figure": "bench_beam_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
