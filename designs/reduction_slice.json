{
  "top": "reduction_slice",
  "files": [
    "rtl/reduction_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/mantissa_sram.sv",
    "rtl/state_sram.sv",
    "rtl/slice_exponent_compare.sv",
    "rtl/slice_block_shift.sv",
    "rtl/reduction_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "reduction_engine_tb",
    "files": [
      "rtl/clock_mux.sv",
      "rtl/bitmap_sram.sv",
      "rtl/fifo_sram.sv",
      "rtl/reset_pipeline.sv",
      "rtl/ingress.sv",
      "rtl/slot_controller.sv",
      "rtl/round_stage.sv",
      "rtl/result_fifo.sv",
      "rtl/egress.sv",
      "rtl/config_counters.sv",
      "rtl/reduction_engine.sv",
      "model/reduction_model.sv",
      "tb/reduction_engine_tb.sv"
    ],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/reduction_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/reduction_slice/settings.tcl",
    "sdc": [
      "constraints/reduction_slice.func.sdc",
      "constraints/reduction_slice.shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Ultra-Low Accumulation Precision Inference with Block Floating Point Arithmetic"
    ]
  }
}
