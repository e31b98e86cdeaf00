{
  "top": "bta",
  "files": [
    "rtl/bta_pkg.sv",
    "rtl/bta_sync.sv",
    "rtl/bta_reset_sync.sv",
    "rtl/bta_clock_mux.sv",
    "rtl/bta_clock_gate.sv",
    "rtl/bta_ram_1p_256x32.sv",
    "rtl/bta_ram_1p_64x28.sv",
    "rtl/bta_ram_2p_128x64.sv",
    "rtl/bta_async_fifo.sv",
    "rtl/bta_mac_port.sv",
    "rtl/bta_register_port.sv",
    "rtl/bta_table_bridge.sv",
    "rtl/bta_complex_multiplier.sv",
    "rtl/bta_cordic.sv",
    "rtl/bta_lane.sv",
    "rtl/bta_serial_multiplier.sv",
    "rtl/bta_serial_divider.sv",
    "rtl/bta_unwrap_step.sv",
    "rtl/bta_unwrap_gap.sv",
    "rtl/bta_unwrap.sv",
    "rtl/bta_commit.sv",
    "rtl/bta_quality.sv",
    "rtl/bta_fit_beat.sv",
    "rtl/bta_fit_sums.sv",
    "rtl/bta_fit_squares.sv",
    "rtl/bta_fit_product.sv",
    "rtl/bta_slope_fit.sv",
    "rtl/bta_ingress.sv",
    "rtl/bta_payload_buffer.sv",
    "rtl/bta_training_store.sv",
    "rtl/bta_burst_control.sv",
    "rtl/bta.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "clk_mac",
      "period_ns": 3.21502,
      "target_ns": 3.21502
    },
    {
      "port": "clk_cfg",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mac_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bta_tb",
    "files": [
      "tb/bta_tb_pkg.sv",
      "tb/bta_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 25,
    "plusargs": [
      "+test=workload",
      "+test=case +case=gaps +seed=1",
      "+test=case +case=delays +seed=2",
      "+test=case +case=quality,number_reuse_abort +seed=3",
      "+test=case +case=quality_order +seed=11",
      "+test=case +case=commit_refused +seed=4",
      "+test=case +case=extremes +seed=5",
      "+test=case +case=late_descriptor,number_reuse +seed=6",
      "+test=pairing +seed=7",
      "+test=resets,result_order,stopped_disabled,access_after_reset,event_pairs +seed=8",
      "+test=commit +seed=9",
      "+test=sweep +seed=10"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/bta_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_64x28",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
