// Complex multiplier

module bta_complex_multiplier #(
  parameter int COEF_WIDTH = 10
) (
  input  logic                         clk,
  input  logic signed [7:0]            data_i,
  input  logic signed [7:0]            data_q,
  input  logic signed [COEF_WIDTH-1:0] coef_c,
  input  logic signed [COEF_WIDTH-1:0] coef_s,
  output logic signed [COEF_WIDTH+8:0] product_i,
  output logic signed [COEF_WIDTH+8:0] product_q
);

  localparam int LOW_WIDTH = COEF_WIDTH + 5;
  localparam int HIGH_WIDTH = COEF_WIDTH + 4;
  localparam int SUM_WIDTH = COEF_WIDTH + 9;

  logic signed [4:0] low_i;
  logic signed [4:0] low_q;
  logic signed [3:0] high_i;
  logic signed [3:0] high_q;

  logic signed [LOW_WIDTH-1:0]  low_ic;
  logic signed [LOW_WIDTH-1:0]  low_qs;
  logic signed [LOW_WIDTH-1:0]  low_is;
  logic signed [LOW_WIDTH-1:0]  low_qc;
  logic signed [HIGH_WIDTH-1:0] high_ic;
  logic signed [HIGH_WIDTH-1:0] high_qs;
  logic signed [HIGH_WIDTH-1:0] high_is;
  logic signed [HIGH_WIDTH-1:0] high_qc;

  // Split each data byte into an unsigned low and a signed high nibble, so
  // that the first stage holds only nibble products and the second adds them
  // up. This balances the two stages at every COEF_WIDTH.
  assign low_i = signed'({1'b0, data_i[3:0]});
  assign low_q = signed'({1'b0, data_q[3:0]});
  assign high_i = data_i[7:4];
  assign high_q = data_q[7:4];

  // Form the nibble products
  always_ff @(posedge clk) begin
    low_ic <= low_i * coef_c;
    low_qs <= low_q * coef_s;
    low_is <= low_i * coef_s;
    low_qc <= low_q * coef_c;
    high_ic <= high_i * coef_c;
    high_qs <= high_q * coef_s;
    high_is <= high_i * coef_s;
    high_qc <= high_q * coef_c;
  end

  // Sum into real and imaginary parts
  always_ff @(posedge clk) begin
    product_i <= SUM_WIDTH'(low_ic) + (SUM_WIDTH'(high_ic) <<< 4) - SUM_WIDTH'(low_qs) - (SUM_WIDTH'(high_qs) <<< 4);
    product_q <= SUM_WIDTH'(low_is) + (SUM_WIDTH'(high_is) <<< 4) + SUM_WIDTH'(low_qc) + (SUM_WIDTH'(high_qc) <<< 4);
  end

endmodule
