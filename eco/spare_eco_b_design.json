{
  "top": "ssw_engine",
  "files": [
    "build/eco_b/src/rtl/ssw_clock_gate.v",
    "build/eco_b/src/rtl/ssw_reset_sync.v",
    "build/eco_b/src/rtl/ssw_sram.v",
    "build/eco_b/src/rtl/ssw_mbist.v",
    "build/eco_b/src/rtl/ssw_stream_fifo.v",
    "build/eco_b/src/rtl/ssw_config.v",
    "build/eco_b/src/rtl/ssw_cmd_rx.v",
    "build/eco_b/src/rtl/ssw_demod.v",
    "build/eco_b/src/rtl/ssw_scheduler.v",
    "build/eco_b/src/rtl/ssw_estimator.v",
    "build/eco_b/src/rtl/ssw_phase_acc.v",
    "build/eco_b/src/rtl/ssw_wedge_gen.v",
    "build/eco_b/src/rtl/ssw_engine.v"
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
    "top": "ssw_tb",
    "files": [
      "build/eco_b/src/model/ssw_model.sv",
      "build/eco_b/src/tb/ssw_tb.sv"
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
      "+test=random +seed=2",
      "+test=skew"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "build/eco_b/src/doc/spec.rst",
  "model": "build/eco_b/src/model/ssw_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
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
