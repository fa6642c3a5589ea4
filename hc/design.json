{
  "top": "ssw_engine",
  "files": [
    "rtl/ssw_clock_gate.v",
    "rtl/ssw_reset_sync.v",
    "hc/rtl/ssw_sram.v",
    "rtl/ssw_mbist.v",
    "rtl/ssw_stream_fifo.v",
    "hc/rtl/ssw_config.v",
    "hc/rtl/ssw_cmd_rx.v",
    "hc/rtl/ssw_demod.v",
    "hc/rtl/ssw_scheduler.v",
    "hc/rtl/ssw_estimator.v",
    "hc/rtl/ssw_phase_acc.v",
    "rtl/ssw_wedge_gen.v",
    "hc/rtl/ssw_engine.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.51,
      "target_ns": 8.51
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ssw_hc_tb",
    "files": [
      "model/ssw_model.sv",
      "hc/tb/ssw_hc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=patterns",
      "+test=map",
      "+test=state",
      "+test=streams",
      "+test=reset",
      "+test=reset +seed=2",
      "+test=memtest",
      "+test=errors",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/ssw_model.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings_hc.tcl",
    "sdc": [
      "constraints/ssw_engine.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Programmable Signal Processor for the Experimental Array Radar, section IV.D and IV.E",
      "The System and Hardware Design of Real-Time Fan Beam Scatterometer Data Processors, sections 6.3 and 6.4"
    ]
  }
}
