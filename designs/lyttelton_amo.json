{
  "top": "lyttelton_amo",
  "files": [
    "rtl/amo_pkg.sv",
    "rtl/amo_clock_gate.sv",
    "rtl/amo_sram_128x64.sv",
    "rtl/amo_sram_64x64.sv",
    "rtl/amo_bank_fill.sv",
    "rtl/amo_bank_issue.sv",
    "rtl/amo_bank_memreq.sv",
    "rtl/amo_bank_pending.sv",
    "rtl/amo_bank_pipe.sv",
    "rtl/amo_bank_queue.sv",
    "rtl/amo_bank_tags.sv",
    "rtl/amo_bank_writeback.sv",
    "rtl/amo_bank.sv",
    "rtl/amo_sync.sv",
    "rtl/amo_reset_sync.sv",
    "rtl/amo_clock_divider.sv",
    "rtl/amo_ingress.sv",
    "rtl/amo_dispatch.sv",
    "rtl/amo_crossbar.sv",
    "rtl/amo_tracker.sv",
    "rtl/amo_completion_queue.sv",
    "rtl/amo_mem_arbiter.sv",
    "rtl/amo_fill_stage.sv",
    "rtl/amo_flush_control.sv",
    "rtl/amo_event_counters.sv",
    "rtl/amo_regs.sv",
    "rtl/lyttelton_amo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "amo_tb",
    "files": [
      "tb/amo_ref_model.sv",
      "tb/amo_stimulus.sv",
      "tb/amo_host_memory.sv",
      "tb/amo_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=scattered",
      "+test=latency",
      "+test=one_bank",
      "+test=misses",
      "+test=opcodes",
      "+test=resets",
      "+test=malformed",
      "+test=backpressure",
      "+test=review",
      "+test=axi,reset_writes",
      "+test=review2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/amo_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "amo_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lyttelton_amo/config.mk",
    "sdc": [
      "flow/lyttelton_amo/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_flits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}