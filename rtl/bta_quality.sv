// Measurement quality

module bta_quality (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               fit_abort,

  input  logic               block_end,
  input  logic               block_id,
  input  logic signed [21:0] coarse_total,
  input  logic [21:0]        mag_total,
  input  logic               square_end,
  input  logic [35:0]        square_total,
  input  logic               slope_valid,
  input  logic signed [15:0] slope_dc,

  input  logic [23:0]        rn0,
  input  logic [23:0]        rn1,
  input  logic [22:0]        rn2,
  input  logic [23:0]        dq,

  output logic               quality_valid,
  output logic [15:0]        quality
);

  typedef enum logic [1:0] {
    BLOCK_IDLE,
    BLOCK_SQUARE,
    BLOCK_SCALE
  } block_state_t;

  typedef enum logic [2:0] {
    LINE_IDLE,
    LINE_FIRST,
    LINE_SECOND,
    LINE_WAIT,
    LINE_RESIDUAL,
    LINE_SPREAD
  } line_state_t;

  block_state_t       block_state;
  logic [3:0]         block_count;
  logic               block_current;
  logic [21:0]        coarse_magnitude;
  logic               block_load;
  logic               block_step;
  logic [42:0]        block_operand;
  logic [23:0]        block_multiplier;
  logic [66:0]        block_product;
  logic [42:0]        first_share;
  logic [43:0]        block_share;
  logic               block_ready;

  logic               mag_busy;
  logic [3:0]         mag_count;
  logic               mag_load;
  logic               mag_step;
  logic [45:0]        mag_product;
  logic [21:0]        mean_mag;

  line_state_t        line_state;
  logic [3:0]         line_count;
  logic [3:0]         line_steps;
  logic               line_load;
  logic               line_step;
  logic [38:0]        line_operand;
  logic [23:0]        line_multiplier;
  logic [62:0]        line_product;
  logic [54:0]        line_short;
  logic [15:0]        dc_magnitude;
  logic [35:0]        square_hold;
  logic [34:0]        line_share;
  logic [44:0]        explained;
  logic [35:0]        residual_floor;
  logic [39:0]        spread_divisor;

  logic               divide_load;
  logic               divide_busy;
  logic [4:0]         divide_count;
  logic               divide_saturate;
  logic [15:0]        divide_quotient;

  // Block share (Sv^2 RN) >> 24, one block at a time
  assign coarse_magnitude = coarse_total[21] ? 22'(-coarse_total) : 22'(coarse_total);
  assign block_load = block_end || (block_state == BLOCK_SQUARE && block_count == 4'd12);
  assign block_step = (block_state != BLOCK_IDLE) && (block_count != 4'd12);
  assign block_operand = block_end ? 43'(coarse_magnitude) : block_product[42:0];
  assign block_multiplier = block_end ? 24'(coarse_magnitude) : (block_current ? rn1 : rn0);

  bta_serial_multiplier #(
    .A_WIDTH (43),
    .B_WIDTH (24)
  ) u_block_multiplier (
    .clk     (clk),
    .load    (block_load),
    .step    (block_step),
    .a       (block_operand),
    .b       (block_multiplier),
    .product (block_product)
  );

  // Restart at every block end. An abort drops block 0 work only, since block 1
  // work belongs to a complete burst whose result is still owed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_state <= BLOCK_IDLE;
      block_count <= '0;
      block_ready <= 1'b0;
    end else begin
      block_count <= block_load ? 4'd0 : (block_step ? block_count + 4'd1 : block_count);
      if (block_end) begin
        block_state <= BLOCK_SQUARE;
      end else if (fit_abort && !block_current) begin
        block_state <= BLOCK_IDLE;
      end else if (block_state == BLOCK_SQUARE && block_count == 4'd12) begin
        block_state <= BLOCK_SCALE;
      end else if (block_state == BLOCK_SCALE && block_count == 4'd12) begin
        block_state <= BLOCK_IDLE;
      end
      if (block_state == BLOCK_SCALE && block_count == 4'd12 && block_current) begin
        block_ready <= 1'b1;
      end else if (line_state == LINE_WAIT) begin
        block_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_end) begin
      block_current <= block_id;
    end
    if (block_state == BLOCK_SCALE && block_count == 4'd12) begin
      if (block_current) begin
        block_share <= 44'(first_share) + 44'(block_product[66:24]);
      end else begin
        first_share <= block_product[66:24];
      end
    end
  end

  // Mean magnitude (Sm RN2) >> 24 at the burst's end
  assign mag_load = block_end && block_id;
  assign mag_step = mag_busy && (mag_count != 4'd12);

  bta_serial_multiplier #(
    .A_WIDTH (22),
    .B_WIDTH (24)
  ) u_mag_multiplier (
    .clk     (clk),
    .load    (mag_load),
    .step    (mag_step),
    .a       (mag_total),
    .b       (24'(rn2)),
    .product (mag_product)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mag_busy <= 1'b0;
      mag_count <= '0;
    end else if (mag_load) begin
      mag_busy <= 1'b1;
      mag_count <= '0;
    end else if (mag_busy) begin
      mag_count <= mag_count + 4'd1;
      if (mag_count == 4'd12) begin
        mag_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mag_busy && mag_count == 4'd12) begin
      mean_mag <= 22'(mag_product >> 24);
    end
  end

  // Line share (Dc^2 DQ) >> 20, then the spread (RSS RN2) >> 24.
  // The Dc products stop after 8 steps, since |Dc| has 16 bits.
  assign dc_magnitude = slope_dc[15] ? 16'(-slope_dc) : 16'(slope_dc);
  assign line_short = 55'(line_product >> 8);
  assign residual_floor = (explained > 45'(square_hold)) ? 36'd0 : 36'(45'(square_hold) - explained);
  assign line_steps = (line_state == LINE_SPREAD) ? 4'd12 : 4'd8;
  assign line_step = (line_state == LINE_FIRST || line_state == LINE_SECOND || line_state == LINE_SPREAD) && (line_count != line_steps);

  always_comb begin
    line_load = 1'b0;
    line_operand = 39'(dq);
    line_multiplier = 24'(dc_magnitude);
    case (line_state)
      LINE_IDLE: begin
        line_load = slope_valid;
      end
      LINE_FIRST: begin
        line_load = (line_count == line_steps);
        line_operand = line_short[38:0];
      end
      LINE_RESIDUAL: begin
        line_load = 1'b1;
        line_operand = 39'(residual_floor);
        line_multiplier = 24'(rn2);
      end
      default: begin
      end
    endcase
  end

  bta_serial_multiplier #(
    .A_WIDTH (39),
    .B_WIDTH (24)
  ) u_line_multiplier (
    .clk     (clk),
    .load    (line_load),
    .step    (line_step),
    .a       (line_operand),
    .b       (line_multiplier),
    .product (line_product)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_state <= LINE_IDLE;
      line_count <= '0;
    end else begin
      line_count <= line_load ? 4'd0 : (line_step ? line_count + 4'd1 : line_count);
      case (line_state)
        LINE_IDLE: begin
          if (line_load) begin
            line_state <= LINE_FIRST;
          end
        end
        LINE_FIRST: begin
          if (line_count == line_steps) begin
            line_state <= LINE_SECOND;
          end
        end
        LINE_SECOND: begin
          if (line_count == line_steps) begin
            line_state <= LINE_WAIT;
          end
        end
        LINE_WAIT: begin
          if (block_ready) begin
            line_state <= LINE_RESIDUAL;
          end
        end
        LINE_RESIDUAL: begin
          line_state <= LINE_SPREAD;
        end
        LINE_SPREAD: begin
          if (line_count == line_steps) begin
            line_state <= LINE_IDLE;
          end
        end
        default: begin
          line_state <= LINE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (square_end) begin
      square_hold <= square_total;
    end
    if (line_state == LINE_SECOND && line_count == line_steps) begin
      line_share <= line_short[54:20];
    end
    if (line_state == LINE_WAIT) begin
      explained <= 45'(block_share) + 45'(line_share);
    end
  end

  // Quality M 2^14 / (1024 + V), saturating at 65535. The mean magnitude less its
  // two low bits is the divider's starting remainder, and those two bits lead the
  // numerator, so only the 16 quotient bits take steps.
  assign spread_divisor = 40'd1024 + 40'(line_product[62:24]);
  assign divide_load = (line_state == LINE_SPREAD) && (line_count == line_steps);

  bta_serial_divider #(
    .NUMERATOR_WIDTH (16),
    .DIVISOR_WIDTH   (40),
    .QUOTIENT_WIDTH  (16)
  ) u_divider (
    .clk            (clk),
    .load           (divide_load),
    .step           (divide_busy),
    .head           (40'(mean_mag[21:2])),
    .numerator      ({mean_mag[1:0], 14'd0}),
    .fill           (1'b0),
    .divisor        (spread_divisor),
    .quotient       (divide_quotient)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divide_busy <= 1'b0;
      divide_count <= '0;
      quality_valid <= 1'b0;
    end else begin
      quality_valid <= divide_busy && (divide_count == 5'd15);
      if (divide_load) begin
        divide_busy <= 1'b1;
        divide_count <= '0;
      end else if (divide_busy) begin
        divide_count <= divide_count + 5'd1;
        if (divide_count == 5'd15) begin
          divide_busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (divide_load) begin
      divide_saturate <= 40'(mean_mag[21:2]) >= spread_divisor;
    end
  end

  assign quality = divide_saturate ? 16'hFFFF : divide_quotient;

endmodule
