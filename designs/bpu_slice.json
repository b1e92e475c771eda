{
  "top": "bpu_slice",
  "files": [
    "rtl/bpu_pkg.sv",
    "rtl/bpu_clock_gate.sv",
    "rtl/bpu_ram_128x64.sv",
    "rtl/bpu_ram_64x64.sv",
    "rtl/bpu_slice_position.sv",
    "rtl/bpu_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "bpu_tb",
    "files": [
      "rtl/bpu_sync.sv",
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
      "rtl/bpu.sv",
      "model/bpu_model.sv",
      "tb/bpu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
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
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bpu_slice/config.mk",
    "sdc": [
      "constraints/bpu_slice.func.sdc"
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
