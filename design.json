{
  "top": "lrm_top",
  "files": [
    "rtl/lrm_pkg.sv",
    "rtl/lrm_clock_gate.sv",
    "rtl/lrm_sync.sv",
    "rtl/lrm_sram_sp.sv",
    "rtl/lrm_sram_1r1w.sv",
    "rtl/lrm_bank_scoreboard.sv",
    "rtl/lrm_bank_merge.sv",
    "rtl/lrm_bank_release.sv",
    "rtl/lrm_bank.sv",
    "rtl/lrm_hub_buffer.sv",
    "rtl/lrm_hub_credit.sv",
    "rtl/lrm_hub_lane.sv",
    "rtl/lrm_hub_release.sv",
    "rtl/lrm_hub.sv",
    "rtl/lrm_top_reset.sv",
    "rtl/lrm_top_ahb.sv",
    "rtl/lrm_top_config.sv",
    "rtl/lrm_top_counters.sv",
    "rtl/lrm_top_allocator.sv",
    "rtl/lrm_top_encoder.sv",
    "rtl/lrm_top_clock_control.sv",
    "rtl/lrm_top_record_mux.sv",
    "rtl/lrm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lrm_tb",
    "files": [
      "tb/lrm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=timeout",
      "+test=ecc",
      "+test=ties",
      "+test=links",
      "+test=protocol",
      "+test=mixed",
      "+test=quarantine"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/lrm_ref.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "lrm_bank",
    "lrm_hub"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lrm_top/config.mk",
    "sdc": [
      "flow/lrm_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_release_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
