// Payload buffer

module bta_payload_buffer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         write_valid,
  input  logic         write_start,
  input  logic [4:0]   write_beat,
  input  logic         write_idle,
  input  logic         write_burst,
  input  logic         write_first,
  input  logic [2:0]   write_number,
  input  logic [127:0] write_data,

  output logic         head_valid,
  output logic         head_sob,
  output logic         head_last,
  output logic         head_idle,
  output logic         head_burst,
  output logic         head_first,
  output logic [2:0]   head_number,
  output logic [2:0]   start_number,
  output logic [7:0]   numbers_held,
  input  logic         read_issue,
  output logic [127:0] read_data
);

  logic [7:0] occupancy;
  logic [7:0] occupancy_held;
  logic [7:0] occupancy_taken;
  logic [1:0] next_slot;
  logic [1:0] write_slot;
  logic [1:0] slot;
  logic       slot_opened;
  logic [1:0] read_slot;
  logic [4:0] read_beat;
  logic [4:0] next_beat;
  logic [1:0] next_read_slot;
  logic [1:0] head_slot;
  logic [1:0] start_slot;

  logic [3:0] slot_idle;
  logic [3:0] slot_burst;
  logic [3:0] slot_first;
  logic [2:0] slot_number [4];
  logic [1:0] slots_open;
  logic       slots_full;

  logic       macro_read;
  logic [6:0] macro_read_address;
  logic [6:0] macro_write_address;

  // Give each new block the next slot
  assign slot_opened = write_valid && write_start;
  assign slot = write_start ? next_slot : write_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_slot <= 2'd0;
      write_slot <= 2'd0;
    end else if (slot_opened) begin
      next_slot <= next_slot + 2'd1;
      write_slot <= next_slot;
    end
  end

  // Keep the class and burst of each slot. The reset keeps the south flags known
  // from the first cycle, since they follow the head slot in every cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_idle <= 4'd0;
      slot_burst <= 4'd0;
      slot_first <= 4'd0;
      for (int index = 0; index < 4; index++) begin
        slot_number[index] <= 3'd0;
      end
    end else if (slot_opened) begin
      slot_idle[next_slot] <= write_idle;
      slot_burst[next_slot] <= write_burst;
      slot_first[next_slot] <= write_first;
      slot_number[next_slot] <= write_number;
    end
  end

  // Count beats written and not yet issued. Both outcomes are formed ahead of the
  // issue, which arrives late in the cycle from the arbiter.
  assign occupancy_held = occupancy + {7'd0, write_valid};
  assign occupancy_taken = occupancy - {7'd0, !write_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= 8'd0;
      head_valid <= 1'b0;
    end else begin
      occupancy <= read_issue ? occupancy_taken : occupancy_held;
      head_valid <= read_issue ? occupancy_taken != 8'd0 : occupancy_held != 8'd0;
    end
  end

  // Step the read pointer
  assign next_beat = read_beat + 5'd1;
  assign next_read_slot = read_beat == 5'd31 ? read_slot + 2'd1 : read_slot;
  assign head_slot = read_issue ? next_read_slot : read_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= 2'd0;
      read_beat <= 5'd0;
    end else if (read_issue) begin
      read_beat <= next_beat;
      read_slot <= next_read_slot;
    end
  end

  assign head_sob = read_beat == 5'd0;
  assign head_last = read_beat == 5'd31;

  // Name the burst of the next block to start, which is the head block until
  // its first beat is issued and the block after it from then on. A block
  // that opens in this cycle is named from the write.
  assign start_slot = head_sob ? read_slot : read_slot + 2'd1;
  assign start_number = slot_opened && next_slot == start_slot ? write_number : slot_number[start_slot];

  // Name the burst numbers that occupied slots carry. A slot is occupied from
  // the first written beat of its block until its last beat is issued: the
  // slots from the read slot up to the one before the next slot, or all four
  // when the pointers meet with beats still held.
  assign slots_open = next_slot - read_slot;
  assign slots_full = slots_open == 2'd0 && occupancy != 8'd0;

  always_comb begin
    numbers_held = 8'd0;
    for (int index = 0; index < 4; index++) begin
      if (slots_full || 2'(2'(index) - read_slot) < slots_open) begin
        numbers_held[slot_number[index]] = 1'b1;
      end
    end
  end

  // Register the head slot's fields, taking them from the write when it opens that slot
  always_ff @(posedge clk) begin
    if (slot_opened && next_slot == head_slot) begin
      head_idle <= write_idle;
      head_burst <= write_burst;
      head_first <= write_first;
      head_number <= write_number;
    end else begin
      head_idle <= slot_idle[head_slot];
      head_burst <= slot_burst[head_slot];
      head_first <= slot_first[head_slot];
      head_number <= slot_number[head_slot];
    end
  end

  // Register the read address so the macro sees it from a flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_read <= 1'b0;
    end else begin
      macro_read <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    macro_read_address <= {read_slot, read_beat};
  end

  assign macro_write_address = {slot, write_beat};

  // Lanes 0 to 3 and lanes 4 to 7
  bta_ram_2p_128x64 u_lanes_low (
    .wclk  (clk),
    .we    (write_valid),
    .waddr (macro_write_address),
    .wdata (write_data[63:0]),
    .rclk  (clk),
    .re    (macro_read),
    .raddr (macro_read_address),
    .rdata (read_data[63:0])
  );

  bta_ram_2p_128x64 u_lanes_high (
    .wclk  (clk),
    .we    (write_valid),
    .waddr (macro_write_address),
    .wdata (write_data[127:64]),
    .rclk  (clk),
    .re    (macro_read),
    .raddr (macro_read_address),
    .rdata (read_data[127:64])
  );

endmodule
