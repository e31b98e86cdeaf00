// Unwrap carried gap and magnitude

module bta_unwrap_gap (
  input  logic               clk,
  input  logic               restart,
  input  logic [103:0]       pv_mag,
  input  logic [7:0]         pv_mask,
  input  logic signed [14:0] step,
  input  logic [5:0]         gap_carry,
  output logic signed [20:0] predict_carry_product,
  output logic [15:0]        predict_mag_sum
);

  logic signed [14:0] step_now;
  logic [15:0]        mag_sum;

  // Form the carried part of the gap product from state alone
  assign step_now = restart ? 15'sd0 : step;

  // Sum the magnitudes of the unmasked bins
  always_comb begin
    mag_sum = '0;
    for (int lane = 0; lane < 8; lane++) begin
      mag_sum = mag_sum + (pv_mask[lane] ? 16'd0 : 16'(pv_mag[13*lane +: 13]));
    end
  end

  always_ff @(posedge clk) begin
    predict_carry_product <= $signed({1'b0, gap_carry}) * step_now;
    predict_mag_sum <= mag_sum;
  end

endmodule
