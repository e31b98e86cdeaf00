// Fit block sums

module bta_fit_sums (
  input  logic                clk,
  input  logic                scan_en,

  input  logic                beat_valid,
  input  logic                beat_block,
  input  logic [4:0]          beat_index,
  input  logic signed [21:0]  beat_phase_low,
  input  logic signed [21:0]  beat_phase_high,
  input  logic signed [21:0]  beat_odd_pairs,
  input  logic signed [21:0]  beat_odd_lanes,
  input  logic signed [16:0]  beat_coarse,
  input  logic [15:0]         beat_mag,

  output logic                sum_block,
  output logic [4:0]          sum_beat,
  output logic signed [27:0]  sum_u,
  output logic signed [35:0]  sum_d_lanes,
  output logic signed [35:0]  sum_d_running,
  output logic signed [21:0]  sum_v,
  output logic [21:0]         sum_m
);

  logic               clk_sum;
  logic               block_restart;
  logic signed [27:0] sum_u_base;

  bta_clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gclk        (clk_sum)
  );

  // Accumulate the block sums. With f = 8 (b - 16) + lane, Sfu = 128 Su + D, where D
  // adds each beat's lane-weighted sum less 8 times the running Su. D needs no
  // multiplier, and the 128 Su term is folded into the CG constants.
  assign block_restart = (beat_index == 5'd0);
  assign sum_u_base = block_restart ? 28'sd0 : sum_u;

  // D is held as two accumulators, which the slope products add as they
  // hold the block, so that no update is more than four operands deep.
  // The lane part is 2 odd_pairs + odd_lanes - 8 phase_low, the running part
  // -4 phase_high - 8 Su.
  always_ff @(posedge clk_sum) begin
    sum_block <= beat_block;
    sum_beat <= beat_index;
    sum_u <= sum_u_base + 28'(beat_phase_low) + 28'(beat_phase_high);
    sum_d_lanes <= (block_restart ? 36'sd0 : sum_d_lanes) + (36'(beat_odd_pairs) <<< 1) + 36'(beat_odd_lanes)
                   - (36'(beat_phase_low) <<< 3);
    sum_d_running <= (block_restart ? 36'sd0 : sum_d_running) - (36'(beat_phase_high) <<< 2) - (36'(sum_u_base) <<< 3);
    sum_v <= (block_restart ? 22'sd0 : sum_v) + 22'(beat_coarse);
    sum_m <= (block_restart && !beat_block ? 22'd0 : sum_m) + 22'(beat_mag);
  end

endmodule
