// Reset synchronizer

module bta_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_n
);

  logic first_stage;

  // Sample the pin on both edges, so the reset asserts and releases on clk
  always_ff @(posedge clk) begin
    first_stage <= rst_pin_n;
    rst_n <= first_stage;
  end

endmodule
