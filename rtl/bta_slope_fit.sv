// Slope fit

module bta_slope_fit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         pv_valid,
  input  logic         pv_block,
  input  logic [4:0]   pv_beat,
  input  logic [95:0]  pv_theta,
  input  logic [103:0] pv_mag,
  input  logic [7:0]   pv_mask,
  input  logic         fit_abort,

  output logic         slope_valid,
  output logic [15:0]  slope_dc,
  output logic         quality_valid,
  output logic [15:0]  quality,

  input  logic         commit_start,
  input  logic         training_written,
  output logic         commit_busy,
  output logic         commit_valid,
  output logic         commit_refused,
  output logic [23:0]  commit_info,
  output logic         cm_rd_en,
  output logic [5:0]   cm_rd_addr,
  input  logic [139:0] cm_rd_data
);

  logic               uw_valid;
  logic               uw_block;
  logic [4:0]         uw_beat;
  logic [7:0]         uw_use;
  logic [159:0]       uw_phase;
  logic [15:0]        uw_mag_sum;

  logic [5:0]         exponent;
  logic [17:0]        cr;
  logic signed [26:0] cg_offset0;
  logic signed [26:0] cg_offset1;
  logic [23:0]        rn0;
  logic [23:0]        rn1;
  logic [22:0]        rn2;
  logic [23:0]        dq;

  logic               clk_beat;
  logic               clk_sum;
  logic               clk_square;
  logic               clk_product;
  logic               clk_total;

  logic signed [19:0] phase [8];
  logic signed [13:0] coarse [8];
  logic signed [22:0] phase_total;
  logic signed [25:0] weighted_total;
  logic signed [16:0] coarse_total;

  logic               beat_valid;
  logic               beat_block;
  logic [4:0]         beat_index;
  logic signed [22:0] beat_phase;
  logic signed [25:0] beat_weighted;
  logic signed [16:0] beat_coarse;
  logic [26:0]        beat_square [8];
  logic [15:0]        beat_mag;

  logic               block_restart;
  logic signed [27:0] sum_u_base;
  logic               sum_valid;
  logic               sum_block;
  logic [4:0]         sum_beat;
  logic signed [27:0] sum_u;
  logic signed [35:0] sum_d;
  logic signed [21:0] sum_v;
  logic [21:0]        sum_m;
  logic [29:0]        square_beat;
  logic [29:0]        square_total;
  logic [35:0]        sum_vv;
  logic               block_end;

  logic               clk_hold;
  logic               clk_partial;
  logic               product_low;
  logic               product_high;
  logic               product_block;
  logic signed [35:0] hold_d;
  logic signed [27:0] hold_u;
  logic [12:0]        cg_low;
  logic signed [13:0] cg_high;
  logic signed [35:0] factor_d;
  logic signed [27:0] factor_u;
  logic signed [9:0]  part_cr;
  logic signed [13:0] part_cg;
  logic signed [45:0] product_d;
  logic signed [41:0] product_u;
  logic signed [55:0] partial;

  logic               total_valid;
  logic signed [55:0] rounding;
  logic signed [55:0] total;
  logic signed [55:0] shifted;
  logic [15:0]        delay;

  bta_unwrap u_unwrap (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .fit_abort  (fit_abort),
    .pv_valid   (pv_valid),
    .pv_block   (pv_block),
    .pv_beat    (pv_beat),
    .pv_theta   (pv_theta),
    .pv_mag     (pv_mag),
    .pv_mask    (pv_mask),
    .uw_valid   (uw_valid),
    .uw_block   (uw_block),
    .uw_beat    (uw_beat),
    .uw_use     (uw_use),
    .uw_phase   (uw_phase),
    .uw_mag_sum (uw_mag_sum)
  );

  bta_commit u_commit (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .commit_start     (commit_start),
    .training_written (training_written),
    .commit_busy      (commit_busy),
    .commit_valid     (commit_valid),
    .commit_refused   (commit_refused),
    .commit_info      (commit_info),
    .cm_rd_en         (cm_rd_en),
    .cm_rd_addr       (cm_rd_addr),
    .cm_rd_data       (cm_rd_data),
    .exponent         (exponent),
    .cr               (cr),
    .cg_offset0       (cg_offset0),
    .cg_offset1       (cg_offset1),
    .rn0              (rn0),
    .rn1              (rn1),
    .rn2              (rn2),
    .dq               (dq)
  );

  // Clock gates, one for each group of wide registers
  bta_clock_gate u_gate_beat (
    .clk         (clk),
    .enable      (uw_valid),
    .test_enable (scan_en),
    .gclk        (clk_beat)
  );

  bta_clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gclk        (clk_sum)
  );

  bta_clock_gate u_gate_square (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gclk        (clk_square)
  );

  bta_clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (block_end),
    .test_enable (scan_en),
    .gclk        (clk_hold)
  );

  bta_clock_gate u_gate_product (
    .clk         (clk),
    .enable      (block_end || product_low),
    .test_enable (scan_en),
    .gclk        (clk_product)
  );

  bta_clock_gate u_gate_partial (
    .clk         (clk),
    .enable      (product_low),
    .test_enable (scan_en),
    .gclk        (clk_partial)
  );

  bta_clock_gate u_gate_total (
    .clk         (clk),
    .enable      (product_high),
    .test_enable (scan_en),
    .gclk        (clk_total)
  );

  // Track beats and block ends
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      sum_valid <= 1'b0;
      product_low <= 1'b0;
      product_high <= 1'b0;
      total_valid <= 1'b0;
      slope_valid <= 1'b0;
    end else begin
      beat_valid <= uw_valid && !fit_abort;
      sum_valid <= beat_valid && !fit_abort;
      product_low <= block_end;
      product_high <= product_low;
      total_valid <= product_high && product_block;
      slope_valid <= total_valid;
    end
  end

  // Square from the magnitude, taking each cross term once. Rows are masked
  // before the sum, so that they add in one tree.
  function automatic logic [26:0] square(logic signed [13:0] value);
    logic [13:0] magnitude;
    logic [26:0] row;
    logic [26:0] result;
    magnitude = value[13] ? 14'(-value) : 14'(value);
    result = '0;
    for (int index = 0; index < 14; index++) begin
      row = (27'(1) << (2 * index)) | ((27'(magnitude) >> (index + 1)) << (2 * index + 2));
      result = result + (magnitude[index] ? row : 27'd0);
    end
    return result;
  endfunction

  // Sum the beat's unmasked phases, their frequency weights and squares
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      phase[lane] = uw_use[lane] ? $signed(uw_phase[20*lane +: 20]) : 20'sd0;
      coarse[lane] = 14'(phase[lane] >>> 6);
    end
  end

  always_comb begin
    phase_total = '0;
    weighted_total = '0;
    coarse_total = '0;
    for (int lane = 0; lane < 8; lane++) begin
      phase_total = phase_total + 23'(phase[lane]);
      weighted_total = weighted_total + 26'(phase[lane]) * 26'(lane);
      coarse_total = coarse_total + 17'(coarse[lane]);
    end
  end

  always_ff @(posedge clk_beat) begin
    beat_block <= uw_block;
    beat_index <= uw_beat;
    beat_phase <= phase_total;
    beat_weighted <= weighted_total;
    beat_coarse <= coarse_total;
    for (int lane = 0; lane < 8; lane++) begin
      beat_square[lane] <= square(coarse[lane]);
    end
    beat_mag <= uw_mag_sum;
  end

  // Add the beat's squares
  always_comb begin
    square_beat = '0;
    for (int lane = 0; lane < 8; lane++) begin
      square_beat = square_beat + 30'(beat_square[lane]);
    end
  end

  // Accumulate the block sums. With f = 8 (b - 16) + lane, Sfu = 128 Su + D, where D
  // adds each beat's lane-weighted sum less 8 times the running Su. D needs no
  // multiplier, and the 128 Su term is folded into the CG constants.
  assign block_restart = (beat_index == 5'd0);
  assign sum_u_base = block_restart ? 28'sd0 : sum_u;

  always_ff @(posedge clk_sum) begin
    sum_block <= beat_block;
    sum_beat <= beat_index;
    sum_u <= sum_u_base + 28'(beat_phase);
    sum_d <= (block_restart ? 36'sd0 : sum_d) + 36'(beat_weighted) - (36'(sum_u_base) <<< 3) - (36'(beat_phase) <<< 3);
    sum_v <= (block_restart ? 22'sd0 : sum_v) + 22'(beat_coarse);
    sum_m <= (block_restart && !beat_block ? 22'd0 : sum_m) + 22'(beat_mag);
    square_total <= square_beat;
  end

  assign block_end = sum_valid && (sum_beat == 5'd31);

  // Sum of squares over both blocks
  always_ff @(posedge clk_square) begin
    sum_vv <= (sum_beat == 5'd0 && !sum_block ? 36'd0 : sum_vv) + 36'(square_total);
  end

  // Multiply each block's sums with its constants as the block ends, so block 0's
  // products are ready while block 1 passes. One half-width array takes the low
  // halves of CR and CG in the first cycle and the high halves in the second.
  assign cg_low = sum_block ? cg_offset1[12:0] : cg_offset0[12:0];
  assign factor_d = product_low ? hold_d : sum_d;
  assign factor_u = product_low ? hold_u : sum_u;
  assign part_cr = product_low ? $signed({1'b0, cr[17:9]}) : $signed({1'b0, cr[8:0]});
  assign cg_high = product_block ? cg_offset1[26:13] : cg_offset0[26:13];
  assign part_cg = product_low ? cg_high : $signed({1'b0, cg_low});

  always_ff @(posedge clk_hold) begin
    hold_d <= sum_d;
    hold_u <= sum_u;
    product_block <= sum_block;
  end

  always_ff @(posedge clk_product) begin
    product_d <= factor_d * part_cr;
    product_u <= factor_u * part_cg;
  end

  // Start from the rounding term at block 0 and add block 1 to it
  assign rounding = 56'sd1 <<< (exponent - 6'd1);

  always_ff @(posedge clk_partial) begin
    partial <= (product_block ? total : rounding) - 56'(product_d) + 56'(product_u);
  end

  always_ff @(posedge clk_total) begin
    total <= partial - (56'(product_d) <<< 9) + (56'(product_u) <<< 13);
  end

  // Scale by 2^-E and saturate to 16 bits
  assign shifted = total >>> exponent;
  assign delay = (shifted[55:15] == {41{shifted[55]}}) ? shifted[15:0] : (shifted[55] ? 16'h8000 : 16'h7fff);

  always_ff @(posedge clk) begin
    if (total_valid) begin
      slope_dc <= delay;
    end
  end

  bta_quality u_quality (
    .clk           (clk),
    .rst_n         (rst_n),
    .fit_abort     (fit_abort),
    .block_end     (block_end),
    .block_id      (sum_block),
    .coarse_total  (sum_v),
    .mag_total     (sum_m),
    .square_end    (product_low && product_block),
    .square_total  (sum_vv),
    .slope_valid   (slope_valid),
    .slope_dc      (slope_dc),
    .rn0           (rn0),
    .rn1           (rn1),
    .rn2           (rn2),
    .dq            (dq),
    .quality_valid (quality_valid),
    .quality       (quality)
  );

endmodule
