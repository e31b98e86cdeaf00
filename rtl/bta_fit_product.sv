// Fit slope products

module bta_fit_product (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                block_end,
  input  logic                sum_block,
  input  logic signed [27:0]  sum_u,
  input  logic signed [35:0]  sum_d_lanes,
  input  logic signed [35:0]  sum_d_running,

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
  logic               clk_resolve;

  logic               stage_hold;
  logic               stage_low;
  logic               stage_high;
  logic               stage_resolve;
  logic               total_valid;

  logic               product_block;
  logic signed [35:0] hold_d;
  logic signed [27:0] hold_u;
  logic signed [9:0]  part_cr;
  logic signed [13:0] part_cg;
  logic signed [9:0]  next_cr;
  logic signed [13:0] next_cg;
  logic [3:0][39:0]   product_d;
  logic [3:0][31:0]   product_u;
  logic [1:0][55:0]   partial_next;
  logic [1:0][55:0]   total_next;
  logic signed [55:0] rounding;
  logic signed [55:0] base;
  logic [1:0][55:0]   partial;
  logic [1:0][55:0]   total_pair;
  logic signed [55:0] total;
  logic signed [55:0] shifted;
  logic [15:0]        delay;

  // Full-adder row, with a carry in at bit 0 of the carry word
  function automatic logic [1:0][55:0] compress3(logic [55:0] a, logic [55:0] b, logic [55:0] c, logic carry_in);
    logic [54:0] majority;
    majority = (a[54:0] & b[54:0]) | (a[54:0] & c[54:0]) | (b[54:0] & c[54:0]);
    return {majority, carry_in, a ^ b ^ c};
  endfunction

  // Nine words to two, with the +1 of four inverted terms
  function automatic logic [1:0][55:0] compress9(logic [8:0][55:0] term);
    logic [1:0][55:0] first;
    logic [1:0][55:0] second;
    logic [1:0][55:0] third;
    logic [1:0][55:0] fourth;
    logic [1:0][55:0] fifth;
    logic [1:0][55:0] sixth;
    first = compress3(term[8], term[7], term[6], 1'b1);
    second = compress3(term[5], term[4], term[3], 1'b1);
    third = compress3(term[2], term[1], term[0], 1'b1);
    fourth = compress3(first[1], first[0], second[1], 1'b1);
    fifth = compress3(second[0], third[1], third[0], 1'b0);
    sixth = compress3(fourth[1], fourth[0], fifth[1], 1'b0);
    return compress3(sixth[1], sixth[0], fifth[0], 1'b0);
  endfunction

  // Ten words to two, with the +1 of four inverted terms
  function automatic logic [1:0][55:0] compress10(logic [9:0][55:0] term);
    logic [1:0][55:0] first;
    logic [1:0][55:0] second;
    logic [1:0][55:0] third;
    logic [1:0][55:0] fourth;
    logic [1:0][55:0] fifth;
    logic [1:0][55:0] sixth;
    logic [1:0][55:0] seventh;
    first = compress3(term[9], term[8], term[7], 1'b1);
    second = compress3(term[6], term[5], term[4], 1'b1);
    third = compress3(term[3], term[2], term[1], 1'b1);
    fourth = compress3(first[1], first[0], second[1], 1'b1);
    fifth = compress3(second[0], third[1], third[0], 1'b0);
    sixth = compress3(fourth[1], fourth[0], fifth[1], 1'b0);
    seventh = compress3(sixth[1], sixth[0], fifth[0], 1'b0);
    return compress3(seventh[1], seventh[0], term[0], 1'b0);
  endfunction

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

  bta_clock_gate u_gate_resolve (
    .clk         (clk),
    .enable      (stage_resolve),
    .test_enable (scan_en),
    .gclk        (clk_resolve)
  );

  // Step through hold, low products, high products, carry-save total and total
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_hold <= 1'b0;
      stage_low <= 1'b0;
      stage_high <= 1'b0;
      stage_resolve <= 1'b0;
      total_valid <= 1'b0;
      slope_valid <= 1'b0;
    end else begin
      stage_hold <= block_end;
      stage_low <= stage_hold;
      stage_high <= stage_low;
      stage_resolve <= stage_high;
      total_valid <= stage_resolve && product_block;
      slope_valid <= total_valid;
    end
  end

  // Mark the sum of squares complete, three cycles after the sums
  assign square_end = stage_high && product_block;

  // Hold the block's sums while both halves of each constant pass
  always_ff @(posedge clk_hold) begin
    hold_d <= sum_d_lanes + sum_d_running;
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

  // Multiply in four parts of each factor, so that each array is a few rows
  // deep, and add the parts in the accumulation. Only the top part of a
  // factor is signed.
  always_ff @(posedge clk_product) begin
    product_d[0] <= 40'(hold_d * $signed({1'b0, part_cr[2:0]}));
    product_d[1] <= 40'(hold_d * $signed({1'b0, part_cr[4:3]}));
    product_d[2] <= 40'(hold_d * $signed({1'b0, part_cr[7:5]}));
    product_d[3] <= 40'(hold_d * $signed(part_cr[9:8]));
    product_u[0] <= 32'(hold_u * $signed({1'b0, part_cg[3:0]}));
    product_u[1] <= 32'(hold_u * $signed({1'b0, part_cg[6:4]}));
    product_u[2] <= 32'(hold_u * $signed({1'b0, part_cg[10:7]}));
    product_u[3] <= 32'(hold_u * $signed(part_cg[13:11]));
  end

  // Start from the rounding term at block 0 and add block 1 to it
  assign rounding = 56'sd1 <<< (exponent - 6'd1);

  always_ff @(posedge clk_product) begin
    if (stage_hold) begin
      base <= product_block ? total : rounding;
    end
  end

  // Keep the partial and total sums in carry-save form and resolve the total
  // in a stage of its own, so that no stage holds a 56-bit carry chain behind
  // a multi-operand add. Each subtrahend enters inverted, and its +1 enters at
  // bit 0 of a carry word. The terms go to the compressors without a named
  // wire, since synthesis names a flop after the first name of its output net
  // in sort order and a wire that only shifts the products would rename them.
  assign partial_next = compress9({base,
                                   ~(56'($signed(product_d[3])) <<< 8), ~(56'($signed(product_d[2])) <<< 5),
                                   ~(56'($signed(product_d[1])) <<< 3), ~56'($signed(product_d[0])),
                                   56'($signed(product_u[3])) <<< 11, 56'($signed(product_u[2])) <<< 7,
                                   56'($signed(product_u[1])) <<< 4, 56'($signed(product_u[0]))});

  always_ff @(posedge clk_partial) begin
    partial <= partial_next;
  end

  assign total_next = compress10({partial,
                                  ~(56'($signed(product_d[3])) <<< 17), ~(56'($signed(product_d[2])) <<< 14),
                                  ~(56'($signed(product_d[1])) <<< 12), ~(56'($signed(product_d[0])) <<< 9),
                                  56'($signed(product_u[3])) <<< 24, 56'($signed(product_u[2])) <<< 20,
                                  56'($signed(product_u[1])) <<< 17, 56'($signed(product_u[0])) <<< 13});

  always_ff @(posedge clk_total) begin
    total_pair <= total_next;
  end

  always_ff @(posedge clk_resolve) begin
    total <= total_pair[1] + total_pair[0];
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
