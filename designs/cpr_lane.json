{
  "top": "cpr_lane",
  "files": [
    "rtl/cpr_pkg.sv",
    "rtl/cpr_lane.sv",
    "rtl/cpr_lane_phase.sv",
    "rtl/cpr_lane_derot.sv",
    "rtl/cpr_lane_ring.sv",
    "rtl/cpr_lane_slicer.sv",
    "rtl/cpr_lane_sum.sv",
    "rtl/cpr_lane_delay.sv",
    "rtl/cpr_sram_64xw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.851,
      "target_ns": 0.851
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cpr_tb",
    "files": [
      "rtl/cpr_sync.sv",
      "rtl/cpr_reset_sync.sv",
      "rtl/cpr_clock_gate.sv",
      "rtl/cpr_iso_and.sv",
      "rtl/cpr_sram_256x64.sv",
      "rtl/cpr_in_stage.sv",
      "rtl/cpr_bcast.sv",
      "rtl/cpr_combiner.sv",
      "rtl/cpr_ekf_state.sv",
      "rtl/cpr_ekf_gain.sv",
      "rtl/cpr_noise_est.sv",
      "rtl/cpr_ring.sv",
      "rtl/cpr_pwr_ctrl.sv",
      "rtl/cpr_history.sv",
      "rtl/cpr_out_stage.sv",
      "rtl/cpr_top.sv",
      "tb/cpr_tb_regulator.sv",
      "tb/cpr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=loop",
      "+test=half",
      "+test=rate",
      "+test=gaps",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+7",
      "+test=sweep",
      "+test=overflow",
      "+test=rail",
      "+test=ring",
      "+test=accept"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cpr_model.py",
  "macros": [
    "fakeram7_64x320"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cpr_lane.cfg",
    "sdc": [
      "constraints/cpr_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
