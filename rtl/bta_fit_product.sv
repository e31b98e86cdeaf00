// Fit slope products

module bta_fit_product (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                block_end,
  input  logic                sum_block,
  input  logic signed [27:0]  sum_u,
  input  logic signed [35:0]  sum_d,

  input  logic [5:0]          exponent,
  input  logic [17:0]         cr,
  input  logic signed [26:0]  cg_offset0,
  input  logic signed [26:0]  cg_offset1,

  output logic                square_end,
  output logic                slope_valid,
  output logic [15:0]         slope_dc
);

  logic               clk_hold;
  logic               clk_factor;
  logic               clk_product;
  logic               clk_partial;
  logic               clk_total;

  logic               stage_hold;
  logic               stage_low;
  logic               stage_high;
  logic               total_valid;

  logic               product_block;
  logic signed [35:0] hold_d;
  logic signed [27:0] hold_u;
  logic signed [9:0]  part_cr;
  logic signed [13:0] part_cg;
  logic signed [9:0]  next_cr;
  logic signed [13:0] next_cg;
  logic signed [41:0] product_d_low;
  logic signed [40:0] product_d_high;
  logic signed [35:0] product_u_low;
  logic signed [34:0] product_u_high;
  logic signed [55:0] product_d;
  logic signed [55:0] product_u;
  logic signed [55:0] rounding;
  logic signed [55:0] base;
  logic signed [55:0] partial;
  logic signed [55:0] total;
  logic signed [55:0] shifted;
  logic [15:0]        delay;

  // Clock gates, one for each group of wide registers
  bta_clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (block_end),
    .test_enable (scan_en),
    .gclk        (clk_hold)
  );

  bta_clock_gate u_gate_factor (
    .clk         (clk),
    .enable      (block_end || stage_hold),
    .test_enable (scan_en),
    .gclk        (clk_factor)
  );

  bta_clock_gate u_gate_product (
    .clk         (clk),
    .enable      (stage_hold || stage_low),
    .test_enable (scan_en),
    .gclk        (clk_product)
  );

  bta_clock_gate u_gate_partial (
    .clk         (clk),
    .enable      (stage_low),
    .test_enable (scan_en),
    .gclk        (clk_partial)
  );

  bta_clock_gate u_gate_total (
    .clk         (clk),
    .enable      (stage_high),
    .test_enable (scan_en),
    .gclk        (clk_total)
  );

  // Step through hold, low products, high products and total
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_hold <= 1'b0;
      stage_low <= 1'b0;
      stage_high <= 1'b0;
      total_valid <= 1'b0;
      slope_valid <= 1'b0;
    end else begin
      stage_hold <= block_end;
      stage_low <= stage_hold;
      stage_high <= stage_low;
      total_valid <= stage_high && product_block;
      slope_valid <= total_valid;
    end
  end

  // Mark the sum of squares complete, three cycles after the sums
  assign square_end = stage_high && product_block;

  // Hold the block's sums while both halves of each constant pass
  always_ff @(posedge clk_hold) begin
    hold_d <= sum_d;
    hold_u <= sum_u;
    product_block <= sum_block;
  end

  // Load the low halves of CR and CG as the block ends and the high halves
  // a cycle later, so that the multipliers see registers only
  assign next_cr = stage_hold ? $signed({1'b0, cr[17:9]}) : $signed({1'b0, cr[8:0]});
  assign next_cg = stage_hold ? (product_block ? cg_offset1[26:13] : cg_offset0[26:13])
                              : $signed({1'b0, sum_block ? cg_offset1[12:0] : cg_offset0[12:0]});

  always_ff @(posedge clk_factor) begin
    part_cr <= next_cr;
    part_cg <= next_cg;
  end

  // Multiply in two parts of each factor, so that each array is a few rows
  // deep, and add the parts in the accumulation
  always_ff @(posedge clk_product) begin
    product_d_low <= hold_d * $signed({1'b0, part_cr[4:0]});
    product_d_high <= hold_d * $signed(part_cr[9:5]);
    product_u_low <= hold_u * $signed({1'b0, part_cg[6:0]});
    product_u_high <= hold_u * $signed(part_cg[13:7]);
  end

  assign product_d = 56'(product_d_low) + (56'(product_d_high) <<< 5);
  assign product_u = 56'(product_u_low) + (56'(product_u_high) <<< 7);

  // Start from the rounding term at block 0 and add block 1 to it
  assign rounding = 56'sd1 <<< (exponent - 6'd1);

  always_ff @(posedge clk_product) begin
    if (stage_hold) begin
      base <= product_block ? total : rounding;
    end
  end

  always_ff @(posedge clk_partial) begin
    partial <= base - product_d + product_u;
  end

  always_ff @(posedge clk_total) begin
    total <= partial - (product_d <<< 9) + (product_u <<< 13);
  end

  // Scale by 2^-E and saturate to 16 bits
  assign shifted = total >>> exponent;
  assign delay = (shifted[55:15] == {41{shifted[55]}}) ? shifted[15:0] : (shifted[55] ? 16'h8000 : 16'h7fff);

  always_ff @(posedge clk) begin
    if (total_valid) begin
      slope_dc <= delay;
    end
  end

endmodule
