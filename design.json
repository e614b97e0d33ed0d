{
  "top": "ampdu_aggregator",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/request_intake.sv",
    "rtl/descriptor_queue.sv",
    "rtl/fit_window.sv",
    "rtl/length_calculator.sv",
    "rtl/duration_equalizer.sv",
    "rtl/length_report.sv",
    "rtl/dma_intake.sv",
    "rtl/packer.sv",
    "rtl/lane_crossbar.sv",
    "rtl/register_file.sv",
    "rtl/ampdu_aggregator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ampdu_aggregator_tb",
    "files": [
      "tb/ampdu_bench_pkg.sv",
      "tb/ampdu_aggregator_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=error_queue",
      "+test=error_data",
      "+test=txop",
      "+test=refit",
      "+test=burst",
      "+test=malformed",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
