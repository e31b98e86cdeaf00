// Unwrap beat step

module bta_unwrap_step (
  input  logic               clk,
  input  logic               restart,
  input  logic [95:0]        pv_theta,
  input  logic [7:0]         pv_mask,
  output logic signed [14:0] step
);

  logic [11:0]        theta [8];
  logic [11:0]        previous_theta;
  logic               previous_masked;
  logic signed [11:0] adjacent [8];
  logic signed [14:0] adjacent_sum;
  logic               full_beat;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      theta[lane] = pv_theta[12*lane +: 12];
    end
  end

  // Sum the gap-0 differences for the beat step
  always_comb begin
    adjacent[0] = theta[0] - previous_theta;
    for (int lane = 1; lane < 8; lane++) begin
      adjacent[lane] = theta[lane] - theta[lane-1];
    end
  end

  always_comb begin
    adjacent_sum = '0;
    for (int lane = 0; lane < 8; lane++) begin
      adjacent_sum = adjacent_sum + 15'(adjacent[lane]);
    end
  end

  assign full_beat = !restart && (pv_mask == 8'd0) && !previous_masked;

  // Keep the step of the last full beat. Eight gap-0 differences of at most
  // 2048 fit the 15-bit step, so it is not saturated.
  always_ff @(posedge clk) begin
    step <= full_beat ? adjacent_sum : (restart ? 15'sd0 : step);
    previous_theta <= theta[7];
    previous_masked <= pv_mask[7];
  end

endmodule
