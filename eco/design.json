{
  "top": "mvr",
  "files": [
    "build/flow/eco_1_3/src/rtl/mvr_pkg.sv",
    "build/flow/eco_1_3/src/rtl/mvr_sync.sv",
    "build/flow/eco_1_3/src/rtl/mvr_reset_sync.sv",
    "build/flow/eco_1_3/src/rtl/mvr_clock_gate.sv",
    "build/flow/eco_1_3/src/rtl/mvr_sram_256x32.sv",
    "build/flow/eco_1_3/src/rtl/mvr_sram_256x128.sv",
    "build/flow/eco_1_3/src/rtl/mvr_apb_bridge.sv",
    "build/flow/eco_1_3/src/rtl/mvr_regs.sv",
    "build/flow/eco_1_3/src/rtl/mvr_desc_in.sv",
    "build/flow/eco_1_3/src/rtl/mvr_scaler.sv",
    "build/flow/eco_1_3/src/rtl/mvr_chain.sv",
    "build/flow/eco_1_3/src/rtl/mvr_window_fill.sv",
    "build/flow/eco_1_3/src/rtl/mvr_window_cache.sv",
    "build/flow/eco_1_3/src/rtl/mvr_search_ctrl.sv",
    "build/flow/eco_1_3/src/rtl/mvr_aligner.sv",
    "build/flow/eco_1_3/src/rtl/mvr_sad_array.sv",
    "build/flow/eco_1_3/src/rtl/mvr_best_select.sv",
    "build/flow/eco_1_3/src/rtl/mvr_vec_out.sv",
    "build/flow/eco_1_3/src/rtl/mvr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mvr_tb",
    "files": [
      "build/flow/eco_1_3/src/tb/mvr_model_pkg.sv",
      "build/flow/eco_1_3/src/tb/mvr_stim_pkg.sv",
      "build/flow/eco_1_3/src/tb/mvr_check_pkg.sv",
      "build/flow/eco_1_3/src/tb/mvr_tb.sv"
    ],
    "inc": [
      "build/flow/eco_1_3/src/tb"
    ],
    "data": [],
    "seconds": 8,
    "plusargs": [
      "+test=basic,picture_wait",
      "+test=workload",
      "+test=late_stream",
      "+test=backpressure",
      "+test=core_reset",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+11",
      "+test=zscan",
      "+test=packet_faults,pos_err",
      "+test=edges,column_release",
      "+test=pictures,factor_reads",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/flow/eco_1_3/src/tb/mvr_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "build/flow/eco_1_3/src/constraints/mvr_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
