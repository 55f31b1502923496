{
  "top": "albion_hsu",
  "files": [
    "rtl/hsu_pkg.sv",
    "rtl/hsu_sync.sv",
    "rtl/hsu_reset_sync.sv",
    "rtl/hsu_icg.sv",
    "rtl/hsu_sram_256x128.sv",
    "rtl/hsu_sram_64x256.sv",
    "rtl/hsu_merge.sv",
    "rtl/hsu_store.sv",
    "rtl/hsu_reader.sv",
    "rtl/hsu_lane.sv",
    "rtl/hsu_lanes.sv",
    "rtl/hsu_line_buffers.sv",
    "rtl/hsu_rz.sv",
    "rtl/hsu_peak.sv",
    "rtl/hsu_seed_out.sv",
    "rtl/hsu_regs.sv",
    "rtl/albion_hsu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "albion_hsu_tb",
    "files": [
      "tb/albion_hsu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=skew",
      "+test=framing",
      "+test=overrun",
      "+test=drops",
      "+test=tables",
      "+test=dense",
      "+test=kernel",
      "+test=train",
      "+test=pending"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hsu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/albion_hsu.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_cycles",
    "claimed": 576
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Power Optimization of Sum-of-Products Design for Signal Processing Applications"
    ]
  }
}
