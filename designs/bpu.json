{
  "top": "bpu",
  "files": [
    "rtl/bpu_pkg.sv",
    "rtl/bpu_sync.sv",
    "rtl/bpu_clock_gate.sv",
    "rtl/bpu_ram_128x64.sv",
    "rtl/bpu_ram_64x64.sv",
    "rtl/bpu_slice_position.sv",
    "rtl/bpu_slice.sv",
    "rtl/bpu_reset_sync.sv",
    "rtl/bpu_ahb_slave.sv",
    "rtl/bpu_register_file.sv",
    "rtl/bpu_registers.sv",
    "rtl/bpu_fetch.sv",
    "rtl/bpu_bias_detector.sv",
    "rtl/bpu_bias_weights.sv",
    "rtl/bpu_stack.sv",
    "rtl/bpu_final.sv",
    "rtl/bpu_tag_table.sv",
    "rtl/bpu_update.sv",
    "rtl/bpu_train.sv",
    "rtl/bpu_init.sv",
    "rtl/bpu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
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
    "top": "bpu_tb",
    "files": [
      "model/bpu_model.sv",
      "tb/bpu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=saturation",
      "+test=training",
      "+test=slots",
      "+test=core_reset +seed=3",
      "+test=fabric_reset +seed=4",
      "+test=both_resets +seed=5",
      "+test=tags",
      "+test=stack",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bpu_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "bpu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bpu/config.mk",
    "sdc": [
      "constraints/bpu.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
