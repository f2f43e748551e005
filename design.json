{
  "top": "seabreeze_tmo",
  "files": [
    "rtl/tmo_clock_gate.sv",
    "rtl/tmo_sync.sv",
    "rtl/tmo_reset_sync.sv",
    "rtl/tmo_sram_512x32.sv",
    "rtl/tmo_sram_256x32.sv",
    "rtl/tmo_reset_ctrl.sv",
    "rtl/tmo_input_fifo.sv",
    "rtl/tmo_packet_decoder.sv",
    "rtl/tmo_luma.sv",
    "rtl/tmo_register_fifo.sv",
    "rtl/tmo_binning.sv",
    "rtl/tmo_reduce.sv",
    "rtl/tmo_pyramid.sv",
    "rtl/tmo_adapt.sv",
    "rtl/tmo_expand_grid.sv",
    "rtl/tmo_expand.sv",
    "rtl/tmo_log2.sv",
    "rtl/tmo_exp2.sv",
    "rtl/tmo_reciprocal.sv",
    "rtl/tmo_lane.sv",
    "rtl/tmo_output.sv",
    "rtl/seabreeze_tmo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.434,
      "target_ns": 9.434
    },
    {
      "port": "s_axis_aclk",
      "period_ns": 13.468,
      "target_ns": 13.468
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axis_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "seabreeze_tmo_tb",
    "files": [
      "model/tmo_model_pkg.sv",
      "tb/seabreeze_tmo_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=stall_sweep",
      "+test=config",
      "+test=first_frame",
      "+test=stream_reset",
      "+test=core_reset",
      "+test=reset_sweep",
      "+test=packet_reset",
      "+test=reset_random +seed=1",
      "+test=reset_random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tmo_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/seabreeze_tmo_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpixel_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}