{
  "top": "reduction_engine",
  "files": [
    "rtl/reduction_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/mantissa_sram.sv",
    "rtl/state_sram.sv",
    "rtl/bitmap_sram.sv",
    "rtl/fifo_sram.sv",
    "rtl/slice_exponent_compare.sv",
    "rtl/slice_block_shift.sv",
    "rtl/reduction_slice.sv",
    "rtl/reset_pipeline.sv",
    "rtl/ingress.sv",
    "rtl/slot_controller.sv",
    "rtl/round_stage.sv",
    "rtl/result_fifo.sv",
    "rtl/egress.sv",
    "rtl/config_counters.sv",
    "rtl/reduction_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
      "model/reduction_model.sv",
      "tb/reduction_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workers1_gaps",
      "+test=random +seed=1",
      "+test=control",
      "+test=backpressure",
      "+test=exponents",
      "+test=reset",
      "+test=count_write",
      "+test=framing",
      "+test=cases",
      "+test=mixed +seed=2",
      "+test=abort"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/reduction_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_128x64",
    "fakeram7_64x256",
    "reduction_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/reduction_engine/settings.tcl",
    "sdc": [
      "constraints/reduction_engine.func.sdc",
      "constraints/reduction_engine.shift.sdc"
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
