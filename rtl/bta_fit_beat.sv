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
  output logic signed [22:0]  beat_phase,
  output logic signed [25:0]  beat_weighted,
  output logic signed [16:0]  beat_coarse,
  output logic [111:0]        beat_lanes,
  output logic [15:0]         beat_mag
);

  logic               clk_beat;
  logic signed [19:0] phase [8];
  logic signed [13:0] coarse [8];
  logic signed [22:0] phase_total;
  logic signed [25:0] weighted_total;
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

  // Sum the beat's phases, their frequency weights and coarse phases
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
      beat_lanes[14*lane +: 14] <= coarse[lane];
    end
    beat_mag <= uw_mag_sum;
  end

endmodule
