// Testbench arithmetic

package bta_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CORDIC_ANGLE [12] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5};

  // Clamp to the signed 8-bit range
  function automatic int saturate8(longint value);
    if (value > 127) return 127;
    if (value < -128) return -128;
    return int'(value);
  endfunction

  // Vectoring CORDIC, phase in 2^-12 turn and magnitude
  function automatic void cordic(input int pi, input int pq, input int iterations, output int theta, output int magnitude);
    int x;
    int y;
    int z;
    int x_shift;
    int y_shift;
    if (pi < 0) begin
      x = -pi;
      y = -pq;
      z = 32768;
    end else begin
      x = pi;
      y = pq;
      z = 0;
    end
    for (int i = 0; i < iterations; i++) begin
      x_shift = x >>> i;
      y_shift = y >>> i;
      if (y >= 0) begin
        x = x + y_shift;
        y = y - x_shift;
        z = z + CORDIC_ANGLE[i];
      end else begin
        x = x - y_shift;
        y = y + x_shift;
        z = z - CORDIC_ANGLE[i];
      end
    end
    theta = (((z & 32'hFFFF) + 8) >> 4) & 32'hFFF;
    magnitude = x >>> 4;
  endfunction

  // Rotate one bin by a zero delay, so with quadrant 0 and table word 0
  function automatic logic [15:0] rotate_zero_delay(logic [15:0] bin, logic [31:0] table_word, int coef_width);
    longint xi;
    longint xq;
    longint c;
    longint s;
    longint yi;
    longint yq;
    longint half;
    int out_i;
    int out_q;
    xi = longint'($signed(bin[7:0]));
    xq = longint'($signed(bin[15:8]));
    c = longint'(table_word[15:0] >> (17 - coef_width));
    s = longint'(table_word[31:16] >> (17 - coef_width));
    yi = xi * c - xq * s;
    yq = xi * s + xq * c;
    half = longint'(1) << (coef_width - 2);
    out_i = saturate8((yi + half) >>> (coef_width - 1));
    out_q = saturate8((yq + half) >>> (coef_width - 1));
    return {out_q[7:0], out_i[7:0]};
  endfunction

  // Frequency index of a lane in a beat
  function automatic int bin_frequency(int beat, int lane);
    return 8 * beat + lane - 128;
  endfunction

  // Count unmasked bins and find the widest inner gap of one block
  function automatic void mask_summary(input logic [255:0] masked, output int unmasked, output int widest_gap);
    int last_unmasked;
    unmasked = 0;
    widest_gap = 0;
    last_unmasked = -1;
    for (int index = 0; index < 256; index++) begin
      if (!masked[index]) begin
        if (last_unmasked >= 0 && index - last_unmasked - 1 > widest_gap) begin
          widest_gap = index - last_unmasked - 1;
        end
        last_unmasked = index;
        unmasked++;
      end
    end
  endfunction

  // Round a positive quotient to nearest
  function automatic longint round_divide(longint numerator, longint denominator);
    return (2 * numerator + denominator) / (2 * denominator);
  endfunction

endpackage
