{
  "top": "vega_engine",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/bit_synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/regfile_64x64.sv",
    "rtl/stream_fifo.sv",
    "rtl/ingress_guard.sv",
    "rtl/readout_guard.sv",
    "rtl/command_decoder.sv",
    "rtl/node_walker.sv",
    "rtl/scheduler.sv",
    "rtl/request_stage.sv",
    "rtl/difference_lane.sv",
    "rtl/grid_crossbar.sv",
    "rtl/grid_bank.sv",
    "rtl/grid_readout.sv",
    "rtl/vega_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.052,
      "target_ns": 1.052
    },
    {
      "port": "host_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vega_engine_tb",
    "files": [
      "tb/pricer_model.sv",
      "tb/vega_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload",
      "+case=loads_backpressure",
      "+case=masks",
      "+case=same_address",
      "+case=credit_stall",
      "+case=fp_corners",
      "+case=bump_change",
      "+case=malformed",
      "+case=ordering",
      "+test=host_reset",
      "+test=core_reset",
      "+test=reset_length"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vega_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sweep_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
