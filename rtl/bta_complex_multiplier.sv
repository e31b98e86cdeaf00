// Complex multiplier

module bta_complex_multiplier #(
  parameter int COEF_WIDTH = 10
) (
  input  logic                         clk,
  input  logic signed [7:0]            data_i,
  input  logic signed [7:0]            data_q,
  input  logic signed [COEF_WIDTH-1:0] coef_c,
  input  logic signed [COEF_WIDTH-1:0] coef_s,
  input  logic                         round_half,
  output logic signed [COEF_WIDTH+8:0] product_i,
  output logic signed [COEF_WIDTH+8:0] product_q
);

  localparam int WIDTH = COEF_WIDTH + 9;
  localparam int ROWS = 17;

  typedef logic [WIDTH-1:0] row_t;

  // Three rows into a sum row and a carry row of equal total
  function automatic row_t compress_sum(row_t a, row_t b, row_t c);
    return a ^ b ^ c;
  endfunction

  function automatic row_t compress_carry(row_t a, row_t b, row_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Reduce 17 rows to two
  function automatic logic [2*WIDTH-1:0] reduce(logic [ROWS-1:0][WIDTH-1:0] rows);
    logic [11:0][WIDTH-1:0] level1;
    logic [7:0][WIDTH-1:0]  level2;
    logic [5:0][WIDTH-1:0]  level3;
    logic [3:0][WIDTH-1:0]  level4;
    logic [2:0][WIDTH-1:0]  level5;
    for (int group = 0; group < 5; group++) begin
      level1[2*group] = compress_sum(rows[3*group], rows[3*group+1], rows[3*group+2]);
      level1[2*group+1] = compress_carry(rows[3*group], rows[3*group+1], rows[3*group+2]);
    end
    level1[10] = rows[15];
    level1[11] = rows[16];
    for (int group = 0; group < 4; group++) begin
      level2[2*group] = compress_sum(level1[3*group], level1[3*group+1], level1[3*group+2]);
      level2[2*group+1] = compress_carry(level1[3*group], level1[3*group+1], level1[3*group+2]);
    end
    for (int group = 0; group < 2; group++) begin
      level3[2*group] = compress_sum(level2[3*group], level2[3*group+1], level2[3*group+2]);
      level3[2*group+1] = compress_carry(level2[3*group], level2[3*group+1], level2[3*group+2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int group = 0; group < 2; group++) begin
      level4[2*group] = compress_sum(level3[3*group], level3[3*group+1], level3[3*group+2]);
      level4[2*group+1] = compress_carry(level3[3*group], level3[3*group+1], level3[3*group+2]);
    end
    level5[0] = compress_sum(level4[0], level4[1], level4[2]);
    level5[1] = compress_carry(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    return {compress_sum(level5[0], level5[1], level5[2]), compress_carry(level5[0], level5[1], level5[2])};
  endfunction

  row_t coef_c_wide;
  row_t coef_s_wide;
  row_t round_row;
  logic [ROWS-1:0][WIDTH-1:0] rows_i;
  logic [ROWS-1:0][WIDTH-1:0] rows_q;
  row_t sum_i;
  row_t carry_i;
  row_t sum_q;
  row_t carry_q;

  assign coef_c_wide = WIDTH'(coef_c);
  assign coef_s_wide = WIDTH'(coef_s);
  assign round_row = round_half ? WIDTH'(1) << (COEF_WIDTH - 2) : '0;

  // Form one row for each data bit. Bit 7 of a data byte weighs -128, and a
  // subtracted row is inverted with its +1 moved into the last row, which
  // also carries the rotator's rounding half.
  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (bit_index == 7) begin
        rows_i[bit_index] = ~(data_i[bit_index] ? coef_c_wide : '0) << bit_index;
        rows_i[8+bit_index] = (data_q[bit_index] ? coef_s_wide : '0) << bit_index;
        rows_q[bit_index] = ~(data_i[bit_index] ? coef_s_wide : '0) << bit_index;
        rows_q[8+bit_index] = ~(data_q[bit_index] ? coef_c_wide : '0) << bit_index;
      end else begin
        rows_i[bit_index] = (data_i[bit_index] ? coef_c_wide : '0) << bit_index;
        rows_i[8+bit_index] = ~(data_q[bit_index] ? coef_s_wide : '0) << bit_index;
        rows_q[bit_index] = (data_i[bit_index] ? coef_s_wide : '0) << bit_index;
        rows_q[8+bit_index] = (data_q[bit_index] ? coef_c_wide : '0) << bit_index;
      end
    end
    rows_i[16] = WIDTH'(255) + round_row;
    rows_q[16] = WIDTH'(256) + round_row;
  end

  // Reduce the rows in carry-save form
  always_ff @(posedge clk) begin
    {sum_i, carry_i} <= reduce(rows_i);
    {sum_q, carry_q} <= reduce(rows_q);
  end

  // Add the two rows
  always_ff @(posedge clk) begin
    product_i <= sum_i + carry_i;
    product_q <= sum_q + carry_q;
  end

endmodule
