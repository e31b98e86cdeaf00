// Fit beat sums

module bta_fit_beat (
  input  logic                clk,
  input  logic                scan_en,

  input  logic                uw_valid,
  input  logic                uw_block,
  input  logic [4:0]          uw_beat,
  input  logic [159:0]        uw_phase,
  input  logic [15:0]         uw_mag_sum,

  output logic                beat_block,
  output logic [4:0]          beat_index,
  output logic signed [21:0]  beat_phase_low,
  output logic signed [21:0]  beat_phase_high,
  output logic signed [21:0]  beat_odd_pairs,
  output logic signed [21:0]  beat_odd_lanes,
  output logic signed [16:0]  beat_coarse,
  output logic [111:0]        beat_lanes,
  output logic [15:0]         beat_mag
);

  logic               clk_beat;
  logic signed [19:0] phase [8];
  logic signed [13:0] coarse [8];
  logic signed [21:0] phase_low;
  logic signed [21:0] phase_high;
  logic signed [21:0] odd_pairs;
  logic signed [21:0] odd_lanes;
  logic signed [16:0] coarse_total;

  bta_clock_gate u_gate_beat (
    .clk         (clk),
    .enable      (uw_valid),
    .test_enable (scan_en),
    .gclk        (clk_beat)
  );

  // Take each lane's phase, which the unwrap zeroes for masked bins
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      phase[lane] = $signed(uw_phase[20*lane +: 20]);
      coarse[lane] = 14'(phase[lane] >>> 6);
    end
  end

  // Sum the phases in four groups of four lanes, to keep each add four
  // operands deep. The lane-weighted sum is 4 phase_high + 2 odd_pairs +
  // odd_lanes, which the block sums expand.
  always_comb begin
    phase_low = '0;
    phase_high = '0;
    odd_pairs = '0;
    odd_lanes = '0;
    coarse_total = '0;
    for (int lane = 0; lane < 8; lane++) begin
      if (lane < 4) phase_low = phase_low + 22'(phase[lane]);
      else phase_high = phase_high + 22'(phase[lane]);
      if (lane[1]) odd_pairs = odd_pairs + 22'(phase[lane]);
      if (lane[0]) odd_lanes = odd_lanes + 22'(phase[lane]);
      coarse_total = coarse_total + 17'(coarse[lane]);
    end
  end

  always_ff @(posedge clk_beat) begin
    beat_block <= uw_block;
    beat_index <= uw_beat;
    beat_phase_low <= phase_low;
    beat_phase_high <= phase_high;
    beat_odd_pairs <= odd_pairs;
    beat_odd_lanes <= odd_lanes;
    beat_coarse <= coarse_total;
    for (int lane = 0; lane < 8; lane++) begin
      beat_lanes[14*lane +: 14] <= coarse[lane];
    end
    beat_mag <= uw_mag_sum;
  end

endmodule
