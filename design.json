{
  "top": "mvr",
  "files": [
    "rtl/mvr_pkg.sv",
    "rtl/mvr_sync.sv",
    "rtl/mvr_reset_sync.sv",
    "rtl/mvr_clock_gate.sv",
    "rtl/mvr_sram_256x32.sv",
    "rtl/mvr_sram_256x128.sv",
    "rtl/mvr_apb_bridge.sv",
    "rtl/mvr_regs.sv",
    "rtl/mvr_desc_in.sv",
    "rtl/mvr_scaler.sv",
    "rtl/mvr_chain.sv",
    "rtl/mvr_window_fill.sv",
    "rtl/mvr_window_cache.sv",
    "rtl/mvr_search_ctrl.sv",
    "rtl/mvr_aligner.sv",
    "rtl/mvr_sad_array.sv",
    "rtl/mvr_best_select.sv",
    "rtl/mvr_vec_out.sv",
    "rtl/mvr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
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
      "tb/mvr_model_pkg.sv",
      "tb/mvr_stim_pkg.sv",
      "tb/mvr_check_pkg.sv",
      "tb/mvr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 8,
    "plusargs": [
      "+test=basic,picture_wait +period_ns=0.800",
      "+test=workload +period_ns=0.800",
      "+test=late_stream +period_ns=0.800",
      "+test=backpressure +period_ns=0.800",
      "+test=core_reset,reset_phase +period_ns=0.800",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+11 +period_ns=0.800",
      "+test=zscan +period_ns=0.800",
      "+test=packet_faults,pos_err,lost_packets +period_ns=0.800",
      "+test=edges,column_release,ring_pictures +period_ns=0.800",
      "+test=pictures,factor_reads +period_ns=0.800",
      "+test=random +seed=1 +period_ns=0.800",
      "+test=random +seed=2 +period_ns=0.800"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/mvr_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mvr_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
