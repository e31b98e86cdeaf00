// Fit constants from the training mask

module bta_commit (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               commit_start,
  input  logic               training_written,
  output logic               commit_busy,
  output logic               commit_valid,
  output logic               commit_refused,
  output logic [23:0]        commit_info,

  output logic               cm_rd_en,
  output logic [5:0]         cm_rd_addr,
  input  logic [139:0]       cm_rd_data,

  output logic [5:0]         exponent,
  output logic [17:0]        cr,
  output logic signed [26:0] cg_offset0,
  output logic signed [26:0] cg_offset1,
  output logic [23:0]        rn0,
  output logic [23:0]        rn1,
  output logic [22:0]        rn2,
  output logic [23:0]        dq
);

  typedef enum logic [2:0] {
    COMMIT_IDLE,
    COMMIT_SCAN,
    COMMIT_CHECK,
    COMMIT_LOAD,
    COMMIT_RUN,
    COMMIT_WRITE
  } state_t;

  // Operation sequence
  localparam logic [3:0] OP_NQ0 = 4'd0;
  localparam logic [3:0] OP_W0 = 4'd1;
  localparam logic [3:0] OP_DN0 = 4'd2;
  localparam logic [3:0] OP_NQ1 = 4'd3;
  localparam logic [3:0] OP_W1 = 4'd4;
  localparam logic [3:0] OP_DN1 = 4'd5;
  localparam logic [3:0] OP_P = 4'd6;
  localparam logic [3:0] OP_CR = 4'd7;
  localparam logic [3:0] OP_G0 = 4'd8;
  localparam logic [3:0] OP_CG0 = 4'd9;
  localparam logic [3:0] OP_G1 = 4'd10;
  localparam logic [3:0] OP_CG1 = 4'd11;
  localparam logic [3:0] OP_RN0 = 4'd12;
  localparam logic [3:0] OP_RN1 = 4'd13;
  localparam logic [3:0] OP_RN2 = 4'd14;
  localparam logic [3:0] OP_DQ = 4'd15;

  state_t             state;
  logic [9:0]         scan_count;
  logic [3:0]         op;
  logic [6:0]         count;
  logic               clk_work;
  logic               begin_commit;

  logic [7:0]         scan_mask;
  logic [8:0]         scan_bin;
  logic               scan_active;
  logic [7:0]         bin_index;
  logic               bin_block;
  logic               bin_used;
  logic signed [7:0]  frequency;
  logic               block_start;
  logic [14:0]        square;
  logic [14:0]        square_now;
  logic [5:0]         run;
  logic [5:0]         run_now;
  logic               seen;
  logic               seen_now;
  logic [8:0]         used_count [2];
  logic signed [14:0] frequency_sum [2];
  logic [20:0]        square_sum [2];
  logic [5:0]         widest;
  logic               refuse;

  logic [28:0]        w_block;
  logic [38:0]        dn;
  logic [16:0]        p;
  logic [13:0]        magnitude0;
  logic [13:0]        magnitude1;

  logic               is_divide;
  logic               finished;
  logic [6:0]         divide_steps;
  logic               multiply_load;
  logic               multiply_step;
  logic [28:0]        multiply_a;
  logic [13:0]        multiply_b;
  logic [38:0]        product;
  logic               divide_load;
  logic               divide_step;
  logic [38:0]        numerator;
  logic [38:0]        divisor;
  logic [25:0]        quotient;
  logic               fill;
  logic               negative;
  logic [21:0]        magnitude_product;
  logic signed [27:0] floor_double;
  logic signed [26:0] cg_offset;

  logic [6:0]         constant_write;
  logic [6:0]         clk_constant;

  assign commit_busy = (state != COMMIT_IDLE);
  assign begin_commit = commit_start && !commit_busy;

  // Stop the working registers' clock between commits
  bta_clock_gate u_gate_work (
    .clk         (clk),
    .enable      (commit_busy || begin_commit),
    .test_enable (scan_en),
    .gclk        (clk_work)
  );

  // Sequence the scan and the arithmetic
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= COMMIT_IDLE;
      scan_count <= '0;
      op <= '0;
      count <= '0;
      commit_valid <= 1'b0;
      commit_refused <= 1'b0;
      commit_info <= '0;
    end else begin
      case (state)
        COMMIT_IDLE: begin
          if (begin_commit) begin
            state <= COMMIT_SCAN;
            scan_count <= '0;
            commit_valid <= 1'b0;
            commit_refused <= 1'b0;
          end
        end
        COMMIT_SCAN: begin
          scan_count <= scan_count + 10'd1;
          if (scan_count == 10'd513) begin
            state <= COMMIT_CHECK;
          end
        end
        COMMIT_CHECK: begin
          commit_info <= {widest, used_count[1], used_count[0]};
          op <= OP_NQ0;
          if (refuse) begin
            commit_refused <= 1'b1;
            state <= COMMIT_IDLE;
          end else begin
            state <= COMMIT_LOAD;
          end
        end
        COMMIT_LOAD: begin
          count <= '0;
          state <= COMMIT_RUN;
        end
        COMMIT_RUN: begin
          if (finished) begin
            state <= COMMIT_WRITE;
          end else begin
            count <= count + 7'd1;
          end
        end
        COMMIT_WRITE: begin
          if (op == OP_DQ) begin
            commit_valid <= 1'b1;
            state <= COMMIT_IDLE;
          end else begin
            op <= op + 4'd1;
            state <= COMMIT_LOAD;
          end
        end
        default: begin
          state <= COMMIT_IDLE;
        end
      endcase
      if (training_written) begin
        commit_valid <= 1'b0;
      end
    end
  end

  // Read one training word every eight cycles
  assign cm_rd_en = (state == COMMIT_SCAN) && (scan_count[2:0] == 3'd0) && !scan_count[9];
  assign cm_rd_addr = scan_count[8:3];

  // Walk the 512 bins, one a cycle, two cycles behind the reads
  assign scan_bin = 9'(scan_count - 10'd2);
  assign scan_active = (state == COMMIT_SCAN) && (scan_count >= 10'd2);
  assign bin_index = scan_bin[7:0];
  assign bin_block = scan_bin[8];
  assign bin_used = !scan_mask[scan_bin[2:0]];
  assign frequency = $signed({!bin_index[7], bin_index[6:0]});
  assign block_start = (bin_index == 8'd0);
  assign square_now = block_start ? 15'd16384 : square;
  assign run_now = block_start ? 6'd0 : run;
  assign seen_now = !block_start && seen;

  always_ff @(posedge clk_work) begin
    if ((state == COMMIT_SCAN) && (scan_count[2:0] == 3'd1) && !scan_count[9]) begin
      for (int lane = 0; lane < 8; lane++) begin
        scan_mask[lane] <= cm_rd_data[17*lane + 16];
      end
    end
  end

  // Count, sum f and f^2, and track the widest gap between unmasked bins
  always_ff @(posedge clk_work) begin
    if (begin_commit) begin
      for (int block = 0; block < 2; block++) begin
        used_count[block] <= '0;
        frequency_sum[block] <= '0;
        square_sum[block] <= '0;
      end
      widest <= '0;
    end else if (scan_active) begin
      square <= square_now + 15'($signed({frequency, 1'b1}));
      if (bin_used) begin
        used_count[bin_block] <= used_count[bin_block] + 9'd1;
        frequency_sum[bin_block] <= frequency_sum[bin_block] + 15'(frequency);
        square_sum[bin_block] <= square_sum[bin_block] + 21'(square_now);
        if (seen_now && run_now > widest) begin
          widest <= run_now;
        end
        run <= '0;
        seen <= 1'b1;
      end else begin
        run <= (run_now == 6'd63) ? 6'd63 : run_now + 6'd1;
        seen <= seen_now;
      end
    end
  end

  assign refuse = (used_count[0] < 9'd2) || (used_count[1] < 9'd2) || (widest > 6'd31);

  // Select the operands of each step
  assign magnitude0 = frequency_sum[0][14] ? 14'(-frequency_sum[0]) : 14'(frequency_sum[0]);
  assign magnitude1 = frequency_sum[1][14] ? 14'(-frequency_sum[1]) : 14'(frequency_sum[1]);
  assign is_divide = (op == OP_CR) || (op == OP_CG0) || (op >= OP_CG1);
  assign negative = (op == OP_CG0) ? frequency_sum[0][14] : frequency_sum[1][14];
  assign magnitude_product = 22'(product);
  assign fill = (op == OP_CG0 || op == OP_CG1) && negative;

  always_comb begin
    multiply_a = 29'(square_sum[0]);
    multiply_b = 14'(used_count[0]);
    numerator = {1'b1, 38'd0};
    divisor = 39'(used_count[0]);
    divide_steps = 7'd26;
    case (op)
      OP_W0: begin
        multiply_a = 29'(magnitude0);
        multiply_b = magnitude0;
      end
      OP_NQ1: begin
        multiply_a = 29'(square_sum[1]);
        multiply_b = 14'(used_count[1]);
      end
      OP_W1: begin
        multiply_a = 29'(magnitude1);
        multiply_b = magnitude1;
      end
      OP_DN0: begin
        multiply_a = w_block;
        multiply_b = 14'(used_count[1]);
      end
      OP_DN1: begin
        multiply_a = w_block;
        multiply_b = 14'(used_count[0]);
      end
      OP_P: begin
        multiply_a = 29'(used_count[0]);
        multiply_b = 14'(used_count[1]);
      end
      OP_CR: begin
        numerator = {p, 22'd0};
        divisor = dn;
        divide_steps = 7'd85;
      end
      OP_G0: begin
        multiply_a = 29'(magnitude0);
        multiply_b = 14'(used_count[1]);
      end
      OP_CG0: begin
        numerator = negative ? {magnitude_product - 22'd1, 17'h1FFFF} : {magnitude_product, 17'd0};
        divisor = dn;
        divide_steps = 7'(exponent) + 7'd27;
      end
      OP_G1: begin
        multiply_a = 29'(magnitude1);
        multiply_b = 14'(used_count[0]);
      end
      OP_CG1: begin
        numerator = negative ? {magnitude_product - 22'd1, 17'h1FFFF} : {magnitude_product, 17'd0};
        divisor = dn;
        divide_steps = 7'(exponent) + 7'd27;
      end
      OP_RN1: begin
        divisor = 39'(used_count[1]);
      end
      OP_RN2: begin
        divisor = 39'(used_count[0]) + 39'(used_count[1]);
      end
      OP_DQ: begin
        numerator = dn;
        divisor = 39'(p);
        divide_steps = 7'd40;
      end
      default: begin
      end
    endcase
  end

  // The CR division also finds E. After 17 + s steps the quotient is floor(P 2^s / Dn),
  // and the first s of 5 or more that sets bit 17 is E + 5, with CR before rounding.
  always_comb begin
    if (!is_divide) begin
      finished = (count == 7'd7);
    end else if (op == OP_CR) begin
      finished = (count >= 7'd22 && quotient[17]) || (count == divide_steps);
    end else begin
      finished = (count == divide_steps);
    end
  end

  assign multiply_load = (state == COMMIT_LOAD) && !is_divide;
  assign multiply_step = (state == COMMIT_RUN) && !is_divide && !finished;
  assign divide_load = (state == COMMIT_LOAD) && is_divide;
  assign divide_step = (state == COMMIT_RUN) && is_divide && !finished;

  bta_serial_multiplier #(
    .A_WIDTH       (29),
    .B_WIDTH       (14),
    .PRODUCT_WIDTH (39)
  ) u_multiplier (
    .clk     (clk_work),
    .load    (multiply_load),
    .step    (multiply_step),
    .a       (multiply_a),
    .b       (multiply_b),
    .product (product)
  );

  bta_serial_divider #(
    .NUMERATOR_WIDTH (39),
    .DIVISOR_WIDTH   (39),
    .QUOTIENT_WIDTH  (26)
  ) u_divider (
    .clk            (clk_work),
    .load           (divide_load),
    .step           (divide_step),
    .head           (39'd0),
    .numerator      (numerator),
    .fill           (fill),
    .divisor        (divisor),
    .quotient       (quotient)
  );

  // Keep the intermediate products. W[0] is used up before W[1] is formed, so they
  // share one register.
  always_ff @(posedge clk_work) begin
    if (state == COMMIT_WRITE) begin
      case (op)
        OP_NQ0: w_block <= 29'(product);
        OP_W0: w_block <= w_block - 29'(product);
        OP_NQ1: w_block <= 29'(product);
        OP_W1: w_block <= w_block - 29'(product);
        OP_DN0: dn <= product;
        OP_DN1: dn <= dn + product;
        OP_P: p <= 17'(product);
        default: begin
        end
      endcase
    end
  end

  // Round the signed CG quotient. For a negative F the division runs on |G| 2^s - 1,
  // fed as |G| - 1 and then ones, so floor(2x) = -(q + 1).
  assign floor_double = negative ? -28'(quotient) - 28'sd1 : 28'(quotient);

  // Write each constant through its own clock gate
  always_comb begin
    constant_write = '0;
    if (state == COMMIT_WRITE) begin
      constant_write[0] = (op == OP_CR);
      constant_write[1] = (op == OP_CG0);
      constant_write[2] = (op == OP_CG1);
      constant_write[3] = (op == OP_RN0);
      constant_write[4] = (op == OP_RN1);
      constant_write[5] = (op == OP_RN2);
      constant_write[6] = (op == OP_DQ);
    end
  end

  for (genvar index = 0; index < 7; index++) begin : g_constant_gate
    bta_clock_gate u_gate (
      .clk         (clk),
      .enable      (constant_write[index]),
      .test_enable (scan_en),
      .gclk        (clk_constant[index])
    );
  end

  always_ff @(posedge clk_constant[0]) begin
    cr <= 18'((19'(quotient[17:0]) + 19'd1) >> 1);
    exponent <= 6'(count - 7'd22);
  end

  // Keep CG less 128 CR, which pairs with Sfu less 128 Su in the slope
  assign cg_offset = 27'((floor_double + 28'sd1) >>> 1) - 27'({cr, 7'd0});

  always_ff @(posedge clk_constant[1]) begin
    cg_offset0 <= cg_offset;
  end

  always_ff @(posedge clk_constant[2]) begin
    cg_offset1 <= cg_offset;
  end

  always_ff @(posedge clk_constant[3]) begin
    rn0 <= 24'((25'(quotient[24:0]) + 25'd1) >> 1);
  end

  always_ff @(posedge clk_constant[4]) begin
    rn1 <= 24'((25'(quotient[24:0]) + 25'd1) >> 1);
  end

  always_ff @(posedge clk_constant[5]) begin
    rn2 <= 23'((24'(quotient[23:0]) + 24'd1) >> 1);
  end

  always_ff @(posedge clk_constant[6]) begin
    dq <= 24'((25'(quotient[24:0]) + 25'd1) >> 1);
  end

endmodule
