{
  "top": "boyle_dir",
  "files": [
    "rtl/boyle_pkg.sv",
    "rtl/sram_256x128.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/bank/bank_queue.sv",
    "rtl/bank/bank_ingress.sv",
    "rtl/bank/bank_arrays.sv",
    "rtl/bank/bank_victim.sv",
    "rtl/bank/bank_recall_buffer.sv",
    "rtl/bank/bank_walk.sv",
    "rtl/bank/bank_issue.sv",
    "rtl/bank/bank_update.sv",
    "rtl/bank/bank_result.sv",
    "rtl/dir_bank.sv",
    "rtl/top/round_robin.sv",
    "rtl/top/request_ingress.sv",
    "rtl/top/request_gate.sv",
    "rtl/top/request_dispatch.sv",
    "rtl/top/slice_time.sv",
    "rtl/top/return_buffer.sv",
    "rtl/top/return_select.sv",
    "rtl/top/output_queue.sv",
    "rtl/top/recall_select.sv",
    "rtl/top/register_file.sv",
    "rtl/top/register_port.sv",
    "rtl/boyle_dir.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "boyle_dir_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/directory_model.sv",
      "tb/core_agent.sv",
      "tb/crossbar_port.sv",
      "tb/data_array_model.sv",
      "tb/recall_network.sv",
      "tb/ahb_master.sv",
      "tb/boyle_dir_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=misses",
      "+test=owned_writes",
      "+test=resets",
      "+test=backpressure",
      "+test=registers",
      "+test=review_cases",
      "+test=times",
      "+test=mtime_write",
      "+test=reset_window",
      "+test=recall_count"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/directory_model.sv",
  "macros": [
    "fakeram_256x128",
    "dir_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/boyle_dir.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ]
}
