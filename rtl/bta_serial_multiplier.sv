// Serial multiplier, two bits a step

module bta_serial_multiplier #(
  parameter int A_WIDTH = 32,
  parameter int B_WIDTH = 16,
  parameter int PRODUCT_WIDTH = A_WIDTH + B_WIDTH
) (
  input  logic                       clk,
  input  logic                       load,
  input  logic                       step,
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  output logic [PRODUCT_WIDTH-1:0]   product
);

  logic [A_WIDTH-1:0] multiplicand;
  logic [A_WIDTH-1:0] high;
  logic [B_WIDTH-1:0] low;
  logic [A_WIDTH+1:0] partial;

  // Add the multiplicand for the two lowest multiplier bits
  assign partial = (A_WIDTH+2)'(high) + (low[0] ? (A_WIDTH+2)'(multiplicand) : '0) + (low[1] ? (A_WIDTH+2)'(multiplicand) << 1 : '0);

  // Shift the finished product bits into the multiplier register
  always_ff @(posedge clk) begin
    if (load) begin
      multiplicand <= a;
      high <= '0;
      low <= b;
    end else if (step) begin
      high <= partial[A_WIDTH+1:2];
      low <= {partial[1:0], low[B_WIDTH-1:2]};
    end
  end

  assign product = PRODUCT_WIDTH'({high, low});

endmodule
