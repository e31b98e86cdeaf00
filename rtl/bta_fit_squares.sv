// Fit sum of squares

module bta_fit_squares (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          fit_abort,

  input  logic          beat_valid,
  input  logic          beat_block,
  input  logic [4:0]    beat_index,
  input  logic [111:0]  beat_lanes,

  input  logic          sum_valid,
  output logic [35:0]   sum_vv
);

  logic             clk_half;
  logic             clk_square;
  logic             clk_total;
  logic             clk_accumulate;

  logic             square_valid;
  logic             total_valid;
  logic signed [13:0] value [8];
  // Pack the lane registers, since synthesis infers unpacked arrays as
  // memories and names the bits of their merged words unlike the RTL
  logic [7:0][20:0] square_low;
  logic [7:0][20:0] square_high;
  logic [3:0][27:0] square;
  logic [29:0]      square_beat;
  logic [29:0]      square_total;
  logic             half_block;
  logic [4:0]       half_beat;
  logic             square_block;
  logic [4:0]       square_beat_index;
  logic             total_block;
  logic [4:0]       total_beat;

  // Clock gates, one for each stage
  bta_clock_gate u_gate_half (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gclk        (clk_half)
  );

  bta_clock_gate u_gate_square (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gclk        (clk_square)
  );

  bta_clock_gate u_gate_total (
    .clk         (clk),
    .enable      (square_valid),
    .test_enable (scan_en),
    .gclk        (clk_total)
  );

  bta_clock_gate u_gate_accumulate (
    .clk         (clk),
    .enable      (total_valid),
    .test_enable (scan_en),
    .gclk        (clk_accumulate)
  );

  // Follow the sums, since the squares serve only the quality, which
  // starts after the slope
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      total_valid <= 1'b0;
    end else begin
      square_valid <= sum_valid && !fit_abort;
      total_valid <= square_valid && !fit_abort;
    end
  end

  // Take each coarse phase
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      value[lane] = $signed(beat_lanes[14*lane +: 14]);
    end
  end

  // Square each phase in two halves of the multiplier, v v[6:0] and
  // v v[13:7], signed. The sign of v drops out of the square, so no
  // magnitude is taken.
  always_ff @(posedge clk_half) begin
    for (int lane = 0; lane < 8; lane++) begin
      square_low[lane] <= 21'(value[lane] * $signed({1'b0, value[lane][6:0]}));
      square_high[lane] <= 21'(value[lane] * $signed(value[lane][13:7]));
    end
    half_block <= beat_block;
    half_beat <= beat_index;
  end

  // Join the halves and add the squares in lane pairs
  always_ff @(posedge clk_square) begin
    for (int pair = 0; pair < 4; pair++) begin
      square[pair] <= 28'($signed(square_low[2*pair])) + (28'($signed(square_high[2*pair])) <<< 7)
                      + 28'($signed(square_low[2*pair+1])) + (28'($signed(square_high[2*pair+1])) <<< 7);
    end
    square_block <= half_block;
    square_beat_index <= half_beat;
  end

  // Add the beat's pairs
  always_comb begin
    square_beat = '0;
    for (int pair = 0; pair < 4; pair++) begin
      square_beat = square_beat + 30'(square[pair]);
    end
  end

  always_ff @(posedge clk_total) begin
    square_total <= square_beat;
    total_block <= square_block;
    total_beat <= square_beat_index;
  end

  // Sum of squares over both blocks
  always_ff @(posedge clk_accumulate) begin
    sum_vv <= (total_beat == 5'd0 && !total_block ? 36'd0 : sum_vv) + 36'(square_total);
  end

endmodule
