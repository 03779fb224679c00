{
  "top": "rre",
  "files": [
    "rtl/rre.v",
    "rtl/rre_bank.v",
    "rtl/rre_bank_compress.v",
    "rtl/rre_bank_interval.v",
    "rtl/rre_bank_queue.v",
    "rtl/rre_bank_words.v",
    "rtl/rre_calendar.v",
    "rtl/rre_calendar_fifo.v",
    "rtl/rre_calendar_search.v",
    "rtl/rre_clock_gate.v",
    "rtl/rre_clocks.v",
    "rtl/rre_csr.v",
    "rtl/rre_csr_bridge.v",
    "rtl/rre_csr_regs.v",
    "rtl/rre_desc_store.v",
    "rtl/rre_desc_store_pair.v",
    "rtl/rre_intake.v",
    "rtl/rre_intake_fifo.v",
    "rtl/rre_intake_pair_fifo.v",
    "rtl/rre_reset_sync.v",
    "rtl/rre_segmenter.v",
    "rtl/rre_sram_256x128.v",
    "rtl/rre_sram_256x32.v",
    "rtl/rre_sram_256x34.v",
    "rtl/rre_xbar.v",
    "rtl/rre_xbar_arbiter.v",
    "rtl/rre_xbar_buffer.v",
    "rtl/rre_xbar_merge.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.87,
      "target_ns": 0.87
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rre_tb",
    "files": [
      "tb/rre_tb_pkg.sv",
      "tb/rre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=segments",
      "+test=rate",
      "+test=append",
      "+test=pacing",
      "+test=intake",
      "+test=core_reset",
      "+test=axil_reset",
      "+test=forward",
      "+test=latency",
      "+test=csr",
      "+test=slots"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rre_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x34",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rre_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_segments_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Congestion Control for Large-Scale RDMA Deployments"
    ]
  }
}
