// North port and block classifier

module bta_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic [7:0]   numbers_held,

  input  logic         fft_valid,
  input  logic         fft_sob,
  input  logic         fft_burst,
  input  logic         fft_first,
  input  logic [127:0] fft_data,

  output logic         preamble_claim,

  output logic         burst_start,
  output logic         burst_start_taken,
  output logic [2:0]   burst_number,
  output logic         burst_stop,
  output logic         burst_stop_taken,
  output logic         burst_end,
  output logic         burst_end_taken,

  output logic         write_valid,
  output logic         write_start,
  output logic [4:0]   write_beat,
  output logic         write_idle,
  output logic         write_burst,
  output logic         write_first,
  output logic [2:0]   write_number,
  output logic [127:0] write_data,

  output logic         training_read,
  output logic [5:0]   training_address,

  output logic         corr_valid,
  output logic         corr_block,
  output logic [4:0]   corr_beat,
  output logic [127:0] corr_data,

  output logic         busy
);

  typedef enum logic [2:0] {
    CLASS_NONE,
    CLASS_PREAMBLE_0,
    CLASS_PREAMBLE_1,
    CLASS_PAYLOAD,
    CLASS_IDLE
  } block_class_t;

  typedef enum logic [1:0] {
    RUN_IDLE,
    RUN_PREAMBLE_0,
    RUN_PREAMBLE_1,
    RUN_PAYLOAD
  } run_state_t;

  logic         north_valid;
  logic         north_sob;
  logic         north_burst;
  logic         north_first;
  logic [127:0] north_data;

  logic [5:0]   beat_count;
  block_class_t block_class;
  run_state_t   run_state;
  logic [2:0]   number;
  logic [2:0]   next_number;

  logic         pair_open;
  logic         pair_taken;
  logic         pair_second;

  logic         sob_seen;
  logic         new_burst;
  logic         continue_burst;
  block_class_t sob_class;
  block_class_t beat_class;
  logic         beat_taken;
  logic         sob_claim;
  logic         block_claim;
  logic [4:0]   beat_index;
  logic         pair_continues;
  logic         pair_stops;
  logic         pair_ends;

  logic         preamble_beat;
  logic [4:0]   preamble_beat_index;
  logic         preamble_block;

  // North register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_valid <= 1'b0;
    end else begin
      north_valid <= fft_valid;
    end
  end

  always_ff @(posedge clk) begin
    north_sob <= fft_sob;
    north_burst <= fft_burst;
    north_first <= fft_first;
    north_data <= fft_data;
  end

  // Classify the block at its sob
  assign sob_seen = north_valid && north_sob;
  assign new_burst = north_burst && north_first;
  assign continue_burst = north_burst && !north_first;

  always_comb begin
    if (!enable) begin
      sob_class = CLASS_NONE;
    end else if (new_burst) begin
      sob_class = CLASS_PREAMBLE_0;
    end else if (continue_burst && run_state == RUN_PREAMBLE_0) begin
      sob_class = CLASS_PREAMBLE_1;
    end else if (continue_burst && (run_state == RUN_PREAMBLE_1 || run_state == RUN_PAYLOAD)) begin
      sob_class = CLASS_PAYLOAD;
    end else begin
      sob_class = CLASS_IDLE;
    end
  end

  // Take the beat if its block was taken and has room
  always_comb begin
    if (sob_seen) begin
      beat_class = sob_class;
    end else begin
      beat_class = block_class;
    end
  end

  assign beat_index = sob_seen ? 5'd0 : beat_count[4:0];
  assign beat_taken = north_valid && (sob_seen || !beat_count[5]) && beat_class != CLASS_NONE;

  // Decode the claim flatly, since the arbiter needs it early in the cycle
  assign sob_claim = enable && north_burst && (north_first || run_state == RUN_PREAMBLE_0);
  assign block_claim = !beat_count[5] && (block_class == CLASS_PREAMBLE_0 || block_class == CLASS_PREAMBLE_1);
  assign preamble_claim = north_valid && (north_sob ? sob_claim : block_claim);

  // Count valid beats of the block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 6'd32;
    end else if (sob_seen) begin
      beat_count <= 6'd1;
    end else if (north_valid && !beat_count[5]) begin
      beat_count <= beat_count + 6'd1;
    end
  end

  // Give a taken burst the next number, counting up from the last, that no
  // occupied buffer slot carries. At most four slots hold numbers, so one of
  // the seven after the last is always free.
  always_comb begin
    next_number = number + 3'd1;
    for (int step = 7; step >= 1; step--) begin
      if (!numbers_held[3'(number + 3'(step))]) begin
        next_number = 3'(number + 3'(step));
      end
    end
  end

  // Track the taken burst
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_class <= CLASS_NONE;
      run_state <= RUN_IDLE;
      number <= 3'd0;
    end else if (sob_seen) begin
      block_class <= sob_class;
      case (sob_class)
        CLASS_PREAMBLE_0: begin
          run_state <= RUN_PREAMBLE_0;
          number <= next_number;
        end
        CLASS_PREAMBLE_1: begin
          run_state <= RUN_PREAMBLE_1;
        end
        CLASS_PAYLOAD: begin
          run_state <= RUN_PAYLOAD;
        end
        default: begin
          run_state <= RUN_IDLE;
        end
      endcase
    end
  end

  // Follow every burst through its preamble for descriptor pairing, taken or not
  assign pair_continues = continue_burst && !pair_second && (!pair_taken || enable);
  assign pair_stops = sob_seen && pair_open && !pair_continues;
  assign pair_ends = north_valid && !north_sob && pair_open && pair_second && beat_count == 6'd31;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_open <= 1'b0;
      pair_taken <= 1'b0;
      pair_second <= 1'b0;
    end else if (sob_seen && new_burst) begin
      pair_open <= 1'b1;
      pair_taken <= enable;
      pair_second <= 1'b0;
    end else if (pair_stops || pair_ends) begin
      pair_open <= 1'b0;
    end else if (sob_seen && pair_open) begin
      pair_second <= 1'b1;
    end
  end

  // Register burst events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_start <= 1'b0;
      burst_stop <= 1'b0;
      burst_end <= 1'b0;
    end else begin
      burst_start <= sob_seen && new_burst;
      burst_stop <= pair_stops;
      burst_end <= pair_ends;
    end
  end

  always_ff @(posedge clk) begin
    burst_start_taken <= enable;
    burst_stop_taken <= pair_taken;
    burst_end_taken <= pair_taken;
  end

  assign burst_number = number;

  // Write payload and idle beats to the buffer one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= beat_taken && (beat_class == CLASS_PAYLOAD || beat_class == CLASS_IDLE);
    end
  end

  always_ff @(posedge clk) begin
    write_start <= sob_seen;
    write_beat <= beat_index;
    write_idle <= beat_class == CLASS_IDLE;
    write_burst <= north_burst;
    write_first <= sob_class == CLASS_PAYLOAD && run_state == RUN_PREAMBLE_1;
    write_number <= number;
    write_data <= north_data;
  end

  // Delay preamble beats by two cycles, reading the training word on the way
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      preamble_beat <= 1'b0;
      corr_valid <= 1'b0;
    end else begin
      preamble_beat <= preamble_claim;
      corr_valid <= preamble_beat;
    end
  end

  always_ff @(posedge clk) begin
    preamble_beat_index <= beat_index;
    preamble_block <= beat_class == CLASS_PREAMBLE_1;
    corr_beat <= preamble_beat_index;
    corr_block <= preamble_block;
    corr_data <= write_data;
  end

  assign training_read = preamble_beat;
  assign training_address = {preamble_block, preamble_beat_index};

  // Report a taken block still arriving or beats in the delay line
  assign busy = (block_class != CLASS_NONE && !beat_count[5]) || write_valid || preamble_beat || corr_valid;

endmodule
