{
  "top": "dir_bank",
  "files": [
    "rtl/boyle_pkg.sv",
    "rtl/sram_256x128.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/bank/bank_queue.sv",
    "rtl/bank/bank_ingress.sv",
    "rtl/bank/bank_arrays.sv",
    "rtl/bank/bank_victim.sv",
    "rtl/bank/bank_recall_buffer.sv",
    "rtl/bank/bank_walk.sv",
    "rtl/bank/bank_issue.sv",
    "rtl/bank/bank_update.sv",
    "rtl/bank/bank_result.sv",
    "rtl/dir_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "boyle_dir_tb",
    "files": [
      "rtl/reset_sync.sv",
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
      "rtl/boyle_dir.sv",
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
    "instance": "dut.u_bank0",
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
      "+test=recall_count"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/directory_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dir_bank.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
