{
  "top": "cpr_top",
  "files": [
    "rtl/cpr_pkg.sv",
    "rtl/cpr_sync.sv",
    "rtl/cpr_sync_no_reset.sv",
    "rtl/cpr_reset_sync.sv",
    "rtl/cpr_reset_bypass.sv",
    "rtl/cpr_clock_gate.sv",
    "rtl/cpr_iso_and.sv",
    "rtl/cpr_sram_256x64.sv",
    "rtl/cpr_sram_64xw.sv",
    "rtl/cpr_lane_phase.sv",
    "rtl/cpr_lane_derot.sv",
    "rtl/cpr_lane_ring.sv",
    "rtl/cpr_lane_slicer.sv",
    "rtl/cpr_lane_sum.sv",
    "rtl/cpr_lane_delay.sv",
    "rtl/cpr_lane.sv",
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
    "rtl/cpr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.851,
      "target_ns": 0.851
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cpr_tb",
    "files": [
      "tb/cpr_tb_regulator.sv",
      "tb/cpr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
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
      "+test=accept",
      "+test=test_mode +verilator+rand+reset+2 +verilator+seed+11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cpr_model.py",
  "macros": [
    "fakeram7_64x320",
    "fakeram_256x64",
    "cpr_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cpr_top.cfg",
    "sdc": [
      "constraints/cpr_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
