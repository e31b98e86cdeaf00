// Unwrap carried gap and magnitude

module bta_unwrap_gap (
  input  logic               clk,
  input  logic               restart,
  input  logic [103:0]       pv_mag,
  input  logic [7:0]         pv_mask,
  input  logic signed [14:0] step,
  input  logic [5:0]         gap_carry,
  output logic signed [20:0] predict_carry_product,
  output logic [1:0][14:0]   predict_mag_halves
);

  logic signed [14:0] step_now;
  logic [1:0][14:0]   mag_halves;

  // Form the carried part of the gap product from state alone
  assign step_now = restart ? 15'sd0 : step;

  // Sum the magnitudes of the unmasked bins in two halves of the beat, which
  // the turn stage adds. The mask and magnitudes arrive from the lanes late.
  always_comb begin
    mag_halves = '0;
    for (int lane = 0; lane < 8; lane++) begin
      mag_halves[lane / 4] = mag_halves[lane / 4] + (pv_mask[lane] ? 15'd0 : 15'(pv_mag[13*lane +: 13]));
    end
  end

  always_ff @(posedge clk) begin
    predict_carry_product <= $signed({1'b0, gap_carry}) * step_now;
    predict_mag_halves <= mag_halves;
  end

endmodule
