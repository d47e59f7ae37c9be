{
  "top": "organza_icr",
  "files": [
    "rtl/organza_pkg.sv",
    "rtl/app_store.sv",
    "rtl/backward_recursion.sv",
    "rtl/branch_buffer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/detector_lane.sv",
    "rtl/extrinsic_port.sv",
    "rtl/extrinsic_store.sv",
    "rtl/forward_recursion.sv",
    "rtl/frame_store.sv",
    "rtl/gain_estimator.sv",
    "rtl/input_unit.sv",
    "rtl/ldpc_decoder.sv",
    "rtl/llr_unit.sv",
    "rtl/matched_filter.sv",
    "rtl/organza_icr.sv",
    "rtl/output_unit.sv",
    "rtl/pass_sequencer.sv",
    "rtl/regenerator.sv",
    "rtl/reset_sync.sv",
    "rtl/rotator.sv",
    "rtl/row_unit.sv",
    "rtl/sample_fifo.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sync_cell.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "sample_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "test_clk0",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "test_clk1",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "test_clk2",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "test_clk3",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "sample_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "organza_icr_tb",
    "files": [
      "tb/organza_icr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 15,
    "plusargs": [
      "+case=sustained +duty=100",
      "+case=workload +duty=80 +nostall",
      "+case=workload +duty=80 +ready=50 +seed=2 +hold=14000",
      "+case=passes +pulses",
      "+case=nointerferer +duty=90 +ready=90 +seed=3",
      "+case=malformed +drops=300",
      "+case=drift +duty=70 +ready=75 +seed=4",
      "+case=reset_sample",
      "+case=reset_core +duty=80",
      "+case=shift",
      "+case=satisfied +duty=100 +ready=70 +seed=5 +hold=16000",
      "+case=reset_decode +duty=100"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/organza_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
