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

  // Half an output step, for rounding
  localparam logic [15:0] THETA_ROUND = 16'd8;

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

  // Turn part of the angle of a pair stage, minus twice the angle of each
  // iteration that turns
  function automatic logic [15:0] turn_angle(int stage, logic [1:0] turn);
    return (turn[1] ? -(angle(2 * stage - 1) << 1) : 16'd0) + (turn[0] ? -(angle(2 * stage) << 1) : 16'd0);
  endfunction

  // Angle of iterations 0 to 10 with none turned, plus the rounding
  function automatic logic [15:0] fixed_angle();
    logic [15:0] sum;
    sum = angle(0) + THETA_ROUND;
    for (int shift = 1; shift <= 2 * PAIR_STAGES; shift++) begin
      sum = sum + angle(shift);
    end
    return sum;
  endfunction

  // Carry only the turn part down the z stages and add the fixed part in the
  // last stage. Synthesis removes a register that holds a fixed 1 once loaded,
  // and the RTL equivalence check then reports the stages after it as different.
  localparam logic [15:0] ANGLE_FIXED = fixed_angle();

  typedef logic signed [18:0] coordinate_t;

  logic        x_negative;
  logic        y_negative;
  logic        y_nonzero;
  logic        turn_negative;
  coordinate_t x_input;
  coordinate_t y_input;

  // Pack the stage registers, since synthesis infers unpacked arrays as
  // memories and names the bits of their merged words unlike the RTL. Each
  // y element keeps its sign through the signed typedef.
  coordinate_t [PAIR_STAGES:0] y_stage;
  logic [PAIR_STAGES:0][15:0]  z_stage;
  logic [PAIR_STAGES:1][1:0]   turn_stage;
  logic [PAIR_STAGES+1:0]      valid_stage;

  // x starts at |in_x| + |in_y|, only grows, and ends near 1.65 * |(in_x, in_y)|,
  // below 152,700, so it is held as an 18-bit magnitude.
  logic [PAIR_STAGES:0][17:0]  x_stage;

  // Track valid beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[PAIR_STAGES:0], in_valid};
    end
  end

  assign out_valid = valid_stage[PAIR_STAGES+1];

  // Mirror the left half-plane and take iteration 0 in one sum. After the
  // mirror x is |in_x|, so the iteration gives x = |in_x| + |in_y| and
  // y = +-in_y -+ in_x, each a single add with its negations as carries.
  assign x_input = 19'(in_x);
  assign y_input = 19'(in_y);
  assign x_negative = in_x[16];
  assign y_negative = in_y[16];
  assign y_nonzero = in_y != 17'd0;
  assign turn_negative = x_negative ? !y_negative && y_nonzero : y_negative;

  // Load the first stage only on valid beats, so that the later stages hold
  // still during rotator traffic.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      x_stage[0] <= 18'((x_negative ? ~x_input : x_input) + (y_negative ? ~y_input : y_input)
                        + 19'(x_negative) + 19'(y_negative));
      y_stage[0] <= (x_negative ? ~y_input : y_input) + (turn_negative ^ x_negative ? x_input : ~x_input)
                    + 19'(x_negative) + 19'(!(turn_negative ^ x_negative));
      z_stage[0] <= (x_negative ? 16'd32768 : 16'd0) + (turn_negative ? -(angle(0) << 1) : 16'd0);
    end
  end

  // Iterations 1 to 10, two a stage
  for (genvar stage = 1; stage <= PAIR_STAGES; stage++) begin : g_pair
    localparam int FIRST = 2 * stage - 1;
    localparam int SECOND = 2 * stage;

    coordinate_t x;
    coordinate_t y;
    logic        negative;
    coordinate_t x_middle;
    coordinate_t y_middle;
    logic        middle_negative;

    assign x = coordinate_t'({1'b0, x_stage[stage-1]});
    assign y = y_stage[stage-1];
    assign negative = y[18];

    // First iteration. Both directions of the second are formed, so that the
    // late sign of the first drives only the final select.
    assign x_middle = negative ? x - (y >>> FIRST) : x + (y >>> FIRST);
    assign y_middle = negative ? y + (x >>> FIRST) : y - (x >>> FIRST);
    assign middle_negative = y_middle[18];

    always_ff @(posedge clk) begin
      x_stage[stage] <= 18'(middle_negative ? x_middle - (y_middle >>> SECOND) : x_middle + (y_middle >>> SECOND));
      y_stage[stage] <= middle_negative ? y_middle + (x_middle >>> SECOND) : y_middle - (x_middle >>> SECOND);
      turn_stage[stage] <= {negative, middle_negative};
    end

    // Follow with the angle one stage behind, from the registered turns, to
    // keep the late sign off the angle adders
    if (stage == 1) begin : g_angle_copy
      always_ff @(posedge clk) begin
        z_stage[stage] <= z_stage[stage-1];
      end
    end else begin : g_angle
      always_ff @(posedge clk) begin
        z_stage[stage] <= z_stage[stage-1] + turn_angle(stage - 1, turn_stage[stage-1]);
      end
    end
  end

  // Iteration 11, phase and magnitude
  always_ff @(posedge clk) begin
    if (y_stage[PAIR_STAGES][18]) begin
      theta <= 12'((z_stage[PAIR_STAGES] + turn_angle(PAIR_STAGES, turn_stage[PAIR_STAGES]) + (ANGLE_FIXED - angle(11))) >> 4);
      mag <= 13'((x_stage[PAIR_STAGES] - 18'(y_stage[PAIR_STAGES] >>> 11)) >> 4);
    end else begin
      theta <= 12'((z_stage[PAIR_STAGES] + turn_angle(PAIR_STAGES, turn_stage[PAIR_STAGES]) + (ANGLE_FIXED + angle(11))) >> 4);
      mag <= 13'((x_stage[PAIR_STAGES] + 18'(y_stage[PAIR_STAGES] >>> 11)) >> 4);
    end
  end

endmodule
