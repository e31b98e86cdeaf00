// Serial restoring divider

module bta_serial_divider #(
  parameter int NUMERATOR_WIDTH = 32,
  parameter int DIVISOR_WIDTH = 32,
  parameter int QUOTIENT_WIDTH = 16
) (
  input  logic                       clk,
  input  logic                       load,
  input  logic                       step,
  input  logic [DIVISOR_WIDTH-1:0]   head,
  input  logic [NUMERATOR_WIDTH-1:0] numerator,
  input  logic                       fill,
  input  logic [DIVISOR_WIDTH-1:0]   divisor,
  output logic [QUOTIENT_WIDTH-1:0]  quotient
);

  logic [NUMERATOR_WIDTH-1:0] dividend;
  logic [DIVISOR_WIDTH-1:0]   divisor_hold;
  logic [DIVISOR_WIDTH-1:0]   remainder;
  logic [DIVISOR_WIDTH:0]     trial;
  logic [DIVISOR_WIDTH+1:0]   difference;
  logic                       fits;

  // Bring down the next numerator bit and try the divisor
  assign trial = {remainder, dividend[NUMERATOR_WIDTH-1]};
  assign difference = {1'b0, trial} - {2'b00, divisor_hold};
  assign fits = !difference[DIVISOR_WIDTH+1];

  // The head is the starting remainder and must be below the divisor. Steps past
  // the numerator bring down the fill bit, so with zeros each one doubles the quotient.
  always_ff @(posedge clk) begin
    if (load) begin
      dividend <= numerator;
      divisor_hold <= divisor;
      remainder <= head;
      quotient <= '0;
    end else if (step) begin
      dividend <= {dividend[NUMERATOR_WIDTH-2:0], fill};
      remainder <= fits ? difference[DIVISOR_WIDTH-1:0] : trial[DIVISOR_WIDTH-1:0];
      quotient <= {quotient[QUOTIENT_WIDTH-2:0], fits};
    end
  end

endmodule
