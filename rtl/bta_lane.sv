// Correlator and rotator lane

module bta_lane
  import bta_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        iss_valid,
  input  logic        iss_last,
  input  logic        iss_rotate,
  input  logic [15:0] start_delay,

  input  logic        sel_valid,
  input  logic        sel_corr,
  input  logic [15:0] corr_x,
  input  logic [15:0] corr_t,
  input  logic [15:0] buf_x,

  input  logic        tbl_en,
  input  logic        tbl_we,
  input  logic [7:0]  tbl_addr,
  input  logic [31:0] tbl_wdata,
  output logic [31:0] tbl_rdata,

  output logic        cv_valid,
  output logic [11:0] cv_theta,
  output logic [12:0] cv_mag,

  output logic        rot_valid,
  output logic [15:0] rot_data
);

  localparam int PRODUCT_WIDTH = COEF_WIDTH + 9;
  localparam int FRACTION_BITS = COEF_WIDTH - 1;
  localparam int SCALED_WIDTH = PRODUCT_WIDTH - FRACTION_BITS;
  localparam int TABLE_SHIFT = 17 - COEF_WIDTH;

  // Split the beat-0 factor (LANE - 128) * 16 into a short constant product
  // and a shift, to keep the start address shallow.
  localparam logic signed [19:0] LANE_WEIGHT = 20'(LANE * 16);

  // Add half a table step once at the block start, so that the address
  // needs no rounding adder.
  localparam logic [19:0] HALF_STEP = 20'd512;

  // Clamp to the 8-bit signed range
  function automatic logic [7:0] saturate(logic signed [SCALED_WIDTH-1:0] value);
    if (value > 127) begin
      return 8'h7f;
    end
    if (value < -128) begin
      return 8'h80;
    end
    return value[7:0];
  endfunction

  logic signed [19:0] delay;
  logic [19:0]        phase_start;
  logic [19:0]        phase_head;
  logic [19:0]        phase_step;
  logic               head_start;
  logic               table_read;
  logic               port_read;
  logic [1:0]         table_quadrant;
  logic               table_bypass;

  logic               ram_enable;
  logic               ram_write;
  logic [7:0]         ram_address;
  logic [31:0]        ram_data;

  logic [COEF_WIDTH-1:0] cos_magnitude;
  logic [COEF_WIDTH-1:0] sin_magnitude;
  logic [COEF_WIDTH-1:0] rotator_c;
  logic [COEF_WIDTH-1:0] rotator_s;
  logic [COEF_WIDTH-1:0] training_c;
  logic [COEF_WIDTH-1:0] training_s;

  logic                  operand_valid;
  logic                  operand_corr;
  logic                  operand_bypass;
  logic [15:0]           operand_x;
  logic [COEF_WIDTH-1:0] operand_c;
  logic [COEF_WIDTH-1:0] operand_s;

  logic [1:0]            multiply_valid;
  logic [1:0]            multiply_corr;
  logic [1:0]            multiply_bypass;
  logic [15:0]           bypass_x [2];
  logic signed [PRODUCT_WIDTH-1:0] product_i;
  logic signed [PRODUCT_WIDTH-1:0] product_q;
  logic signed [SCALED_WIDTH-1:0]  scaled_i;
  logic signed [SCALED_WIDTH-1:0]  scaled_q;
  logic                  rotator_done;

  // Start phase of the next block, in 2^-20 turn
  assign delay = 20'(signed'(start_delay));
  assign phase_start = LANE_WEIGHT * delay - (delay <<< 11) + HALF_STEP;

  // Hold the phase of the oldest beat not yet read, so that the table
  // address comes straight from a register. Between blocks the register
  // follows the next block's start phase until that block's first read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_start <= 1'b1;
    end else if (iss_valid) begin
      head_start <= iss_last;
    end
  end

  always_ff @(posedge clk) begin
    if (iss_valid && !iss_last) begin
      phase_head <= phase_head + phase_step;
    end else if (iss_valid || head_start) begin
      phase_head <= phase_start;
      phase_step <= delay <<< 7;
    end
  end

  // Table access, register port first
  assign table_read = iss_valid && iss_rotate;
  assign ram_enable = tbl_en || table_read;
  assign ram_write = tbl_en && tbl_we;
  assign ram_address = tbl_en ? tbl_addr : phase_head[17:10];

  bta_ram_1p_256x32 u_table (
    .clk   (clk),
    .ce    (ram_enable),
    .we    (ram_write),
    .addr  (ram_address),
    .wdata (tbl_wdata),
    .rdata (ram_data)
  );

  // Register the word read for the register port, so that the read-back
  // across the strip starts at a flop. The word stands for one cycle, two
  // after tbl_en, and is zero otherwise, so that the top can OR the lanes
  // without a select.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_read <= 1'b0;
    end else begin
      port_read <= tbl_en && !tbl_we;
    end
  end

  always_ff @(posedge clk) begin
    if (port_read) begin
      tbl_rdata <= ram_data;
    end else begin
      tbl_rdata <= '0;
    end
  end

  // Hold the quadrant for the fold
  always_ff @(posedge clk) begin
    table_quadrant <= phase_head[19:18];
    table_bypass <= !iss_rotate;
  end

  // Quarter-wave fold
  assign cos_magnitude = COEF_WIDTH'(ram_data[15:TABLE_SHIFT]);
  assign sin_magnitude = COEF_WIDTH'(ram_data[31:16+TABLE_SHIFT]);

  always_comb begin
    case (table_quadrant)
      2'd0: begin
        rotator_c = cos_magnitude;
        rotator_s = sin_magnitude;
      end
      2'd1: begin
        rotator_c = -sin_magnitude;
        rotator_s = cos_magnitude;
      end
      2'd2: begin
        rotator_c = -cos_magnitude;
        rotator_s = -sin_magnitude;
      end
      default: begin
        rotator_c = sin_magnitude;
        rotator_s = -cos_magnitude;
      end
    endcase
  end

  // Training conjugate as coefficient
  assign training_c = COEF_WIDTH'(signed'(corr_t[7:0]));
  assign training_s = COEF_WIDTH'(signed'(corr_t[15:8]));

  // Operand register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= sel_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sel_valid) begin
      operand_corr <= sel_corr;
      operand_bypass <= table_bypass;
      operand_x <= sel_corr ? corr_x : buf_x;
      operand_c <= sel_corr ? training_c : rotator_c;
      operand_s <= sel_corr ? training_s : rotator_s;
    end
  end

  // Shared multiplier
  bta_complex_multiplier #(
    .COEF_WIDTH (COEF_WIDTH)
  ) u_multiplier (
    .clk        (clk),
    .data_i     (operand_x[7:0]),
    .data_q     (operand_x[15:8]),
    .coef_c     (operand_c),
    .coef_s     (operand_s),
    .round_half (!operand_corr),
    .product_i  (product_i),
    .product_q  (product_q)
  );

  // Follow the beat through the multiplier
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_valid <= 2'b00;
    end else begin
      multiply_valid <= {multiply_valid[0], operand_valid};
    end
  end

  always_ff @(posedge clk) begin
    multiply_corr <= {multiply_corr[0], operand_corr};
    multiply_bypass <= {multiply_bypass[0], operand_bypass};
    bypass_x[0] <= operand_x;
    bypass_x[1] <= bypass_x[0];
  end

  // Correlator phase and magnitude
  bta_cordic u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (multiply_valid[1] && multiply_corr[1]),
    .in_x      (product_i[16:0]),
    .in_y      (product_q[16:0]),
    .out_valid (cv_valid),
    .theta     (cv_theta),
    .mag       (cv_mag)
  );

  // Saturate the product, which the multiplier has rounded for rotator
  // beats. Zero-rotation beats go around the product, because 1.0 does not
  // fit a signed COEF_WIDTH-bit coefficient.
  assign scaled_i = SCALED_WIDTH'(product_i >>> FRACTION_BITS);
  assign scaled_q = SCALED_WIDTH'(product_q >>> FRACTION_BITS);
  assign rotator_done = multiply_valid[1] && !multiply_corr[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rot_valid <= 1'b0;
    end else begin
      rot_valid <= rotator_done;
    end
  end

  always_ff @(posedge clk) begin
    if (rotator_done && multiply_bypass[1]) begin
      rot_data <= bypass_x[1];
    end else if (rotator_done) begin
      rot_data[7:0] <= saturate(scaled_i);
      rot_data[15:8] <= saturate(scaled_q);
    end
  end

endmodule
