// Gray-pointer asynchronous FIFO

module bta_async_fifo #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 8,
  parameter int W_CLEAR_DELAY = 2,
  parameter int R_CLEAR_DELAY = 16
) (
  input  logic             wclk,
  input  logic             wrst_n,
  input  logic             wrst_far_n,
  input  logic             w_valid,
  output logic             w_ready,
  input  logic [WIDTH-1:0] w_data,

  input  logic             rclk,
  input  logic             rrst_n,
  input  logic             rrst_far_n,
  output logic             r_valid,
  input  logic             r_pop,
  output logic [WIDTH-1:0] r_data,
  input  logic             r_flush
);

  localparam int ADDR_WIDTH = $clog2(DEPTH);
  localparam int POINTER_WIDTH = ADDR_WIDTH + 1;
  localparam int W_HISTORY_WIDTH = W_CLEAR_DELAY - 1;
  localparam int R_HISTORY_WIDTH = R_CLEAR_DELAY - 1;

  function automatic logic [POINTER_WIDTH-1:0] to_gray(input logic [POINTER_WIDTH-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] to_binary(input logic [POINTER_WIDTH-1:0] gray);
    logic [POINTER_WIDTH-1:0] binary;
    binary[POINTER_WIDTH-1] = gray[POINTER_WIDTH-1];
    for (int i = POINTER_WIDTH - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [WIDTH-1:0] memory [DEPTH];

  logic                       w_reset;
  logic [W_HISTORY_WIDTH-1:0] w_reset_history;
  logic                       w_clear;
  logic [POINTER_WIDTH-1:0]   w_pointer;
  logic [POINTER_WIDTH-1:0]   w_gray;
  logic [POINTER_WIDTH-1:0]   w_far_gray;
  logic                       w_full;
  logic                       w_push;

  logic                       r_reset;
  logic [R_HISTORY_WIDTH-1:0] r_reset_history;
  logic                       r_clear;
  logic [POINTER_WIDTH-1:0]   r_pointer;
  logic [POINTER_WIDTH-1:0]   r_pointer_plus;
  logic [POINTER_WIDTH-1:0]   r_gray;
  logic [POINTER_WIDTH-1:0]   r_far_gray;
  logic [POINTER_WIDTH-1:0]   r_far_pointer;
  logic                       r_draining;
  logic [POINTER_WIDTH-1:0]   r_drain_target;
  logic                       r_take;
  logic                       r_step;
  logic                       r_load;
  logic                       r_holding;

  // Write side

  assign w_reset = !wrst_n || !wrst_far_n;

  // Fill a thermometer with reset cycles, so the pointer clears only once the far side is in reset.
  // A counter would start unknown in four-state simulation and never settle, since it is only cleared out of reset.
  always_ff @(posedge wclk) begin
    if (!w_reset) begin
      w_reset_history <= '0;
    end else begin
      w_reset_history <= W_HISTORY_WIDTH'({w_reset_history, 1'b1});
    end
  end

  assign w_clear = w_reset && w_reset_history[W_HISTORY_WIDTH-1];

  // Synchronize the read pointer
  bta_sync #(.WIDTH(POINTER_WIDTH)) u_read_pointer_sync (
    .clk (wclk),
    .d   (r_gray),
    .q   (w_far_gray)
  );

  // Compare with the top two bits inverted for full
  assign w_full = (w_gray == {~w_far_gray[POINTER_WIDTH-1:POINTER_WIDTH-2], w_far_gray[POINTER_WIDTH-3:0]});
  assign w_ready = !w_reset && !w_full;
  assign w_push = w_valid && w_ready;

  // Advance the write pointer
  always_ff @(posedge wclk) begin
    if (w_clear) begin
      w_pointer <= '0;
      w_gray <= '0;
    end else if (w_push) begin
      w_pointer <= w_pointer + 1'b1;
      w_gray <= to_gray(w_pointer + 1'b1);
    end
  end

  // Store the word
  always_ff @(posedge wclk) begin
    if (w_push) begin
      memory[w_pointer[ADDR_WIDTH-1:0]] <= w_data;
    end
  end

  // Read side

  assign r_reset = !rrst_n || !rrst_far_n;

  // Fill a thermometer with reset cycles
  always_ff @(posedge rclk) begin
    if (!r_reset) begin
      r_reset_history <= '0;
    end else begin
      r_reset_history <= R_HISTORY_WIDTH'({r_reset_history, 1'b1});
    end
  end

  assign r_clear = r_reset && r_reset_history[R_HISTORY_WIDTH-1];

  // Synchronize the write pointer
  bta_sync #(.WIDTH(POINTER_WIDTH)) u_write_pointer_sync (
    .clk (rclk),
    .d   (w_gray),
    .q   (r_far_gray)
  );

  assign r_far_pointer = to_binary(r_far_gray);
  assign r_pointer_plus = r_pointer + 1'b1;

  // Drain a flush one word a cycle, so the pointer seen by the write side moves by one Gray step at a time
  always_ff @(posedge rclk) begin
    if (r_reset) begin
      r_draining <= 1'b0;
    end else if (r_flush) begin
      r_draining <= 1'b1;
      r_drain_target <= r_far_pointer;
    end else if (r_draining && r_pointer == r_drain_target) begin
      r_draining <= 1'b0;
    end
  end

  assign r_take = r_pop && r_valid;
  assign r_valid = r_holding && !r_reset;
  assign r_step = !r_reset && (r_take || (r_draining && r_pointer != r_drain_target));

  // Advance the read pointer
  always_ff @(posedge rclk) begin
    if (r_clear) begin
      r_pointer <= '0;
      r_gray <= '0;
    end else if (r_step) begin
      r_pointer <= r_pointer_plus;
      r_gray <= to_gray(r_pointer_plus);
    end
  end

  // Load the head of the queue into the output register
  assign r_load = r_take ? (r_far_pointer != r_pointer_plus) : (r_far_pointer != r_pointer);

  always_ff @(posedge rclk) begin
    if (r_reset || r_flush || r_draining) begin
      r_holding <= 1'b0;
    end else begin
      r_holding <= r_load;
    end
  end

  always_ff @(posedge rclk) begin
    if (r_reset) begin
      r_data <= '0;
    end else if (r_load) begin
      r_data <= r_take ? memory[r_pointer_plus[ADDR_WIDTH-1:0]] : memory[r_pointer[ADDR_WIDTH-1:0]];
    end
  end

endmodule
