// Quality latency monitor (measurement only, not part of the bench)
//
// Bound into bta by scripts/measure/quality_latency.py. It prints one line for each event that the measurement pairs:
//   QL lpb N       the last preamble beat of a burst at the fft port: the 32nd
//                  valid beat of the block that follows a block with
//                  fft_burst and fft_first high, when that block has
//                  fft_burst high and fft_first low
//   QL complete N  burst control queues a complete burst's result that
//                  awaits its fit (complete with a valid commit)
//   QL quality N   burst control takes that burst's quality
//   QL reset N     the datapath reset is asserted
// N counts the cycles of the datapath clock (clk_dsp in func mode).

module bta_quality_latency_monitor (
  input logic fft_valid,
  input logic fft_sob,
  input logic fft_burst,
  input logic fft_first
);
  longint unsigned cycle = 0;
  int beat = 0;
  int block = -1;
  logic in_reset = 1'b0;

  // The datapath's own clock: clk_dsp through the test clock mux
  always @(posedge u_burst_control.clk) begin
    cycle <= cycle + 1;
    if (fft_valid) begin
      if (fft_sob) begin
        beat = 0;
        if (fft_burst && fft_first) begin
          block = 0;
        end else if (fft_burst && block >= 0) begin
          block = block + 1;
        end else begin
          block = -1;
        end
      end else begin
        beat = beat + 1;
      end
      if (block == 1 && beat == 31) begin
        $display("QL lpb %0d", cycle);
      end
    end
    if (!u_burst_control.rst_n && !in_reset) begin
      $display("QL reset %0d", cycle);
    end
    in_reset <= !u_burst_control.rst_n;
    if (u_burst_control.complete && u_burst_control.pair_commit) begin
      $display("QL complete %0d", cycle);
    end
    if (u_burst_control.quality_valid
        && (u_burst_control.await_quality || u_burst_control.slope_taken)) begin
      $display("QL quality %0d", cycle);
    end
  end
endmodule

bind bta bta_quality_latency_monitor u_quality_latency_monitor (
  .fft_valid (fft_valid),
  .fft_sob   (fft_sob),
  .fft_burst (fft_burst),
  .fft_first (fft_first)
);
