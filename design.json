{
  "top": "impatiens_pfb",
  "files": [
    "rtl/pfb_synchronizer.sv",
    "rtl/pfb_reset_synchronizer.sv",
    "rtl/pfb_clock_gate.sv",
    "rtl/pfb_sram.sv",
    "rtl/pfb_delay_bank.sv",
    "rtl/pfb_coef_bank.sv",
    "rtl/pfb_filter_lane.sv",
    "rtl/pfb_input_commutator.sv",
    "rtl/pfb_sequencer.sv",
    "rtl/pfb_stride_permutation.sv",
    "rtl/pfb_reverse_commutator.sv",
    "rtl/pfb_register_block.sv",
    "rtl/impatiens_pfb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.4117,
      "target_ns": 9.4117
    },
    {
      "port": "clk_reg",
      "period_ns": 25.0,
      "target_ns": 25.0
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
    "top": "impatiens_pfb_tb",
    "files": [
      "tb/pfb_model.sv",
      "tb/impatiens_pfb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=coefficients",
      "+test=resets",
      "+test=reset_sweep",
      "+test=control_reset",
      "+test=ctrl_at_resets",
      "+test=register_reset_bound",
      "+test=fft_return",
      "+test=frames"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/pfb_model.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/impatiens_pfb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": 68
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
