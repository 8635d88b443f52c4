{
  "top": "mxu",
  "files": [
    "rtl/mxu.v",
    "rtl/mxu_load.v",
    "rtl/mxu_split.v",
    "rtl/mxu_operand_buffer.v",
    "rtl/mxu_feed.v",
    "rtl/mxu_sequencer.v",
    "rtl/mxu_element.v",
    "rtl/mxu_accumulator.v",
    "rtl/mxu_drain.v",
    "rtl/mxu_csr.v",
    "rtl/mxu_ring_stage.v",
    "rtl/mxu_clocks.v",
    "rtl/mxu_clock_gate.v",
    "rtl/mxu_clock_mux.v",
    "rtl/mxu_clock_delay.v",
    "rtl/mxu_sync.v",
    "rtl/mxu_sram_sp.v",
    "rtl/mxu_sram_2p.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ctrl_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "test_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mxu_tb",
    "files": [
      "tb/mxu_tb_pkg.sv",
      "tb/mxu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=three_pass",
      "+test=special",
      "+test=alternate",
      "+test=backpressure",
      "+test=equal_operands",
      "+test=reset_core",
      "+test=reset_ctrl",
      "+test=registers",
      "+test=ring",
      "+test=shift",
      "+test=configuration"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mxu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mxu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_three_pass_chunk_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
