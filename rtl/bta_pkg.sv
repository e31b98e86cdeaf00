// Burst timing aligner package

package bta_pkg;

  // Rotator coefficient width, the main area parameter (8 to 12)
`ifdef BTA_COEF_WIDTH
  parameter int COEF_WIDTH = `BTA_COEF_WIDTH;
`else
  parameter int COEF_WIDTH = 8;
`endif

  // Lane latencies, from operand select to the output register
  localparam int LANE_CORR_LATENCY = 10;
  localparam int LANE_ROT_LATENCY = 4;

  // Bins a beat
  localparam int LANES = 8;

endpackage
