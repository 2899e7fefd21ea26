{
  "top": "tufa_crt",
  "files": [
    "rtl/tufa_pkg.sv",
    "rtl/tufa_bank.sv",
    "rtl/tufa_clock_gate.sv",
    "rtl/tufa_crt.sv",
    "rtl/tufa_csr.sv",
    "rtl/tufa_gnt_out.sv",
    "rtl/tufa_ingress.sv",
    "rtl/tufa_merge.sv",
    "rtl/tufa_payload_pipe.sv",
    "rtl/tufa_reset_sync.sv",
    "rtl/tufa_sched.sv",
    "rtl/tufa_slot_alloc.sv",
    "rtl/tufa_sram_1r1w_128x64.sv",
    "rtl/tufa_stats.sv",
    "rtl/tufa_sync.sv",
    "rtl/tufa_waitq.sv",
    "rtl/tufa_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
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
    "top": "tufa_crt_tb",
    "files": [
      "tb/tufa_ref_pkg.sv",
      "tb/tufa_crt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=one_context",
      "+test=latency",
      "+test=waiting",
      "+test=limits",
      "+test=errors",
      "+test=backpressure",
      "+test=resets",
      "+test=csr",
      "+test=random +seed=1",
      "+test=hazards",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/tufa_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_req_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "PCIe Benchmark Interpretation, section 10 (statistics epoch rules) and section 8 (queue depth)"
    ]
  }
}
