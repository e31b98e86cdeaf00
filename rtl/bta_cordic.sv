// Vectoring CORDIC

module bta_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic signed [16:0] in_x,
  input  logic signed [16:0] in_y,
  output logic               out_valid,
  output logic [11:0]        theta,
  output logic [12:0]        mag
);

  localparam int PAIR_STAGES = 5;

  // round(atan(2^-i) / 2pi * 65536)
  function automatic logic [15:0] angle(int shift);
    case (shift)
      0: return 16'd8192;
      1: return 16'd4836;
      2: return 16'd2555;
      3: return 16'd1297;
      4: return 16'd651;
      5: return 16'd326;
      6: return 16'd163;
      7: return 16'd81;
      8: return 16'd41;
      9: return 16'd20;
      10: return 16'd10;
      default: return 16'd5;
    endcase
  endfunction

  typedef logic signed [18:0] coordinate_t;

  // Turn toward the x axis by atan(2^-shift). Keep the select between a sum
  // and a difference, so that synthesis forms both and the late sign of the
  // first iteration in a stage drives only the final mux of the second.
  function automatic coordinate_t step_x(coordinate_t x, coordinate_t y, int shift);
    return y[18] ? x - (y >>> shift) : x + (y >>> shift);
  endfunction

  function automatic coordinate_t step_y(coordinate_t x, coordinate_t y, int shift);
    return y[18] ? y + (x >>> shift) : y - (x >>> shift);
  endfunction

  function automatic logic [15:0] step_z(logic [15:0] z, logic y_negative, int shift);
    return y_negative ? z - angle(shift) : z + angle(shift);
  endfunction

  coordinate_t x_input;
  coordinate_t y_input;
  coordinate_t x_quadrant;
  coordinate_t y_quadrant;
  logic [15:0] z_quadrant;

  coordinate_t x_stage [0:PAIR_STAGES];
  coordinate_t y_stage [0:PAIR_STAGES];
  logic [15:0] z_stage [0:PAIR_STAGES];
  coordinate_t x_middle [1:PAIR_STAGES];
  coordinate_t y_middle [1:PAIR_STAGES];
  logic [15:0] z_middle [1:PAIR_STAGES];
  logic [PAIR_STAGES+1:0] valid_stage;

  // Track valid beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[PAIR_STAGES:0], in_valid};
    end
  end

  assign out_valid = valid_stage[PAIR_STAGES+1];

  // Mirror the left half-plane
  assign x_input = 19'(in_x);
  assign y_input = 19'(in_y);
  assign x_quadrant = in_x[16] ? -x_input : x_input;
  assign y_quadrant = in_x[16] ? -y_input : y_input;
  assign z_quadrant = in_x[16] ? 16'd32768 : 16'd0;

  // Load iteration 0 only on valid beats, so that the later stages hold still
  // during rotator traffic.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      x_stage[0] <= step_x(x_quadrant, y_quadrant, 0);
      y_stage[0] <= step_y(x_quadrant, y_quadrant, 0);
      z_stage[0] <= step_z(z_quadrant, y_quadrant[18], 0);
    end
  end

  // Iterations 1 to 10, two a stage
  always_comb begin
    for (int stage = 1; stage <= PAIR_STAGES; stage++) begin
      x_middle[stage] = step_x(x_stage[stage-1], y_stage[stage-1], 2 * stage - 1);
      y_middle[stage] = step_y(x_stage[stage-1], y_stage[stage-1], 2 * stage - 1);
      z_middle[stage] = step_z(z_stage[stage-1], y_stage[stage-1][18], 2 * stage - 1);
    end
  end

  always_ff @(posedge clk) begin
    for (int stage = 1; stage <= PAIR_STAGES; stage++) begin
      x_stage[stage] <= step_x(x_middle[stage], y_middle[stage], 2 * stage);
      y_stage[stage] <= step_y(x_middle[stage], y_middle[stage], 2 * stage);
      z_stage[stage] <= step_z(z_middle[stage], y_middle[stage][18], 2 * stage);
    end
  end

  // Iteration 11, phase rounding and magnitude
  always_ff @(posedge clk) begin
    theta <= 12'((step_z(z_stage[PAIR_STAGES], y_stage[PAIR_STAGES][18], 11) + 16'd8) >> 4);
    mag <= 13'(step_x(x_stage[PAIR_STAGES], y_stage[PAIR_STAGES], 11) >>> 4);
  end

endmodule
