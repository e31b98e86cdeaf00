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

  logic               beat_valid;
  logic               beat_block;
  logic [4:0]         beat_index;
  logic signed [21:0] beat_phase_low;
  logic signed [21:0] beat_phase_high;
  logic signed [21:0] beat_odd_pairs;
  logic signed [21:0] beat_odd_lanes;
  logic signed [16:0] beat_coarse;
  logic [111:0]       beat_lanes;
  logic [15:0]        beat_mag;

  logic               sum_valid;
  logic               sum_block;
  logic [4:0]         sum_beat;
  logic signed [27:0] sum_u;
  logic signed [35:0] sum_d_lanes;
  logic signed [35:0] sum_d_running;
  logic signed [21:0] sum_v;
  logic [21:0]        sum_m;
  logic [35:0]        sum_vv;
  logic               block_end;
  logic               square_end;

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

  // Track beats and block ends
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      beat_valid <= uw_valid && !fit_abort;
      sum_valid <= beat_valid && !fit_abort;
    end
  end

  assign block_end = sum_valid && (sum_beat == 5'd31);

  bta_fit_beat u_beat (
    .clk             (clk),
    .scan_en         (scan_en),
    .uw_valid        (uw_valid),
    .uw_block        (uw_block),
    .uw_beat         (uw_beat),
    .uw_phase        (uw_phase),
    .uw_mag_sum      (uw_mag_sum),
    .beat_block      (beat_block),
    .beat_index      (beat_index),
    .beat_phase_low  (beat_phase_low),
    .beat_phase_high (beat_phase_high),
    .beat_odd_pairs  (beat_odd_pairs),
    .beat_odd_lanes  (beat_odd_lanes),
    .beat_coarse     (beat_coarse),
    .beat_lanes      (beat_lanes),
    .beat_mag        (beat_mag)
  );

  bta_fit_sums u_sums (
    .clk             (clk),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_block      (beat_block),
    .beat_index      (beat_index),
    .beat_phase_low  (beat_phase_low),
    .beat_phase_high (beat_phase_high),
    .beat_odd_pairs  (beat_odd_pairs),
    .beat_odd_lanes  (beat_odd_lanes),
    .beat_coarse     (beat_coarse),
    .beat_mag        (beat_mag),
    .sum_block       (sum_block),
    .sum_beat        (sum_beat),
    .sum_u           (sum_u),
    .sum_d_lanes     (sum_d_lanes),
    .sum_d_running   (sum_d_running),
    .sum_v           (sum_v),
    .sum_m           (sum_m)
  );

  bta_fit_squares u_squares (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .fit_abort  (fit_abort),
    .beat_valid (beat_valid),
    .beat_block (beat_block),
    .beat_index (beat_index),
    .beat_lanes (beat_lanes),
    .sum_valid  (sum_valid),
    .sum_vv     (sum_vv)
  );

  bta_fit_product u_product (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .block_end     (block_end),
    .sum_block     (sum_block),
    .sum_u         (sum_u),
    .sum_d_lanes   (sum_d_lanes),
    .sum_d_running (sum_d_running),
    .exponent      (exponent),
    .cr            (cr),
    .cg_offset0    (cg_offset0),
    .cg_offset1    (cg_offset1),
    .square_end    (square_end),
    .slope_valid   (slope_valid),
    .slope_dc      (slope_dc)
  );

  bta_quality u_quality (
    .clk           (clk),
    .rst_n         (rst_n),
    .fit_abort     (fit_abort),
    .block_end     (block_end),
    .block_id      (sum_block),
    .coarse_total  (sum_v),
    .mag_total     (sum_m),
    .square_end    (square_end),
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
