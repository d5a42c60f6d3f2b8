{
  "top": "samoa_hpf",
  "files": [
    "rtl/hpf_pkg.sv",
    "rtl/hpf_clock_gate.sv",
    "rtl/hpf_clock_mux.sv",
    "rtl/hpf_reset_sync.sv",
    "rtl/hpf_sync.sv",
    "rtl/hpf_cdc_join.sv",
    "rtl/hpf_async_fifo.sv",
    "rtl/hpf_sram_256x128.sv",
    "rtl/hpf_sram_256x64.sv",
    "rtl/hpf_stage_ram.sv",
    "rtl/hpf_clock_reset.sv",
    "rtl/hpf_regs.sv",
    "rtl/hpf_miss_intake.sv",
    "rtl/hpf_hotness.sv",
    "rtl/hpf_successor.sv",
    "rtl/hpf_candidate_queue.sv",
    "rtl/hpf_slot_table.sv",
    "rtl/hpf_ordering.sv",
    "rtl/hpf_far_requester.sv",
    "rtl/hpf_staging.sv",
    "rtl/hpf_near_writer.sv",
    "rtl/samoa_hpf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "mclk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "hclk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "fclk", "period_ns": 2.5, "target_ns": 2.5},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "mrst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hrst_n", "active": "low", "sync": false},
    {"port": "frst_n", "active": "low", "sync": false},
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "samoa_hpf_tb",
    "files": [
      "rtl/models/fakeram_256x128.sv",
      "rtl/models/fakeram_256x64.sv",
      "rtl/models/fakeregfile_128x64.sv",
      "tb/hpf_ref_pkg.sv",
      "tb/samoa_hpf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_mclk",
      "+test=reset_hclk",
      "+test=reset_fclk",
      "+test=reset_pclk",
      "+test=races",
      "+test=tag_error",
      "+test=registers",
      "+test=idle",
      "+test=promotion",
      "+test=grant",
      "+test=backpressure"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/hpf_ref_pkg.sv",
  "macros": [
    {"name": "fakeram_256x128", "model": "rtl/models/fakeram_256x128.sv"},
    {"name": "fakeram_256x64", "model": "rtl/models/fakeram_256x64.sv"},
    {"name": "fakeregfile_128x64", "model": "rtl/models/fakeregfile_128x64.sv"}
  ],
  "platform": "asap7",
  "flow": {"config": "grades/m1100/config.mk", "sdc": ["constraints/samoa_hpf_func.sdc", "constraints/samoa_hpf_shift.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
