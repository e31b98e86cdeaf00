{
  "top": "bta",
  "files": [
    "build/eco1/src/rtl/bta_pkg.sv",
    "build/eco1/src/rtl/bta_sync.sv",
    "build/eco1/src/rtl/bta_reset_sync.sv",
    "build/eco1/src/rtl/bta_clock_mux.sv",
    "build/eco1/src/rtl/bta_clock_gate.sv",
    "build/eco1/src/rtl/bta_ram_1p_256x32.sv",
    "build/eco1/src/rtl/bta_ram_1p_64x28.sv",
    "build/eco1/src/rtl/bta_ram_2p_128x64.sv",
    "build/eco1/src/rtl/bta_async_fifo.sv",
    "build/eco1/src/rtl/bta_mac_port.sv",
    "build/eco1/src/rtl/bta_register_port.sv",
    "build/eco1/src/rtl/bta_table_bridge.sv",
    "build/eco1/src/rtl/bta_complex_multiplier.sv",
    "build/eco1/src/rtl/bta_cordic.sv",
    "build/eco1/src/rtl/bta_lane.sv",
    "build/eco1/src/rtl/bta_serial_multiplier.sv",
    "build/eco1/src/rtl/bta_serial_divider.sv",
    "build/eco1/src/rtl/bta_unwrap_step.sv",
    "build/eco1/src/rtl/bta_unwrap_gap.sv",
    "build/eco1/src/rtl/bta_unwrap.sv",
    "build/eco1/src/rtl/bta_commit.sv",
    "build/eco1/src/rtl/bta_quality.sv",
    "build/eco1/src/rtl/bta_fit_beat.sv",
    "build/eco1/src/rtl/bta_fit_sums.sv",
    "build/eco1/src/rtl/bta_fit_squares.sv",
    "build/eco1/src/rtl/bta_fit_product.sv",
    "build/eco1/src/rtl/bta_slope_fit.sv",
    "build/eco1/src/rtl/bta_ingress.sv",
    "build/eco1/src/rtl/bta_payload_buffer.sv",
    "build/eco1/src/rtl/bta_training_store.sv",
    "build/eco1/src/rtl/bta_burst_control.sv",
    "build/eco1/src/rtl/bta.sv"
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
      "build/eco1/src/tb/bta_tb_pkg.sv",
      "build/eco1/src/tb/bta_tb.sv"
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
      "+test=resets +seed=8",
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
