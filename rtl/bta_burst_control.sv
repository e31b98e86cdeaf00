// Burst control

module bta_burst_control
  import bta_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [15:0] delay_limit,
  input  logic        flush,
  input  logic        commit_valid,

  input  logic        preamble_claim,
  input  logic        preamble_beat,
  input  logic        ingress_busy,
  input  logic        burst_start,
  input  logic        burst_start_taken,
  input  logic [2:0]  burst_number,
  input  logic        burst_stop,
  input  logic        burst_stop_taken,
  input  logic        burst_end,
  input  logic        burst_end_taken,

  input  logic        head_valid,
  input  logic        head_sob,
  input  logic        head_last,
  input  logic        head_idle,
  input  logic        head_burst,
  input  logic        head_first,
  input  logic [2:0]  head_number,
  input  logic [2:0]  start_number,
  output logic        read_issue,

  output logic        iss_valid,
  output logic        iss_sob,
  output logic        iss_last,
  output logic        iss_rotate,
  output logic [15:0] start_delay,
  output logic        iss_burst,
  output logic        iss_first,
  output logic        sel_valid,
  output logic        sel_corr,

  input  logic        slope_valid,
  input  logic [15:0] slope_dc,
  input  logic        quality_valid,
  input  logic [15:0] quality,
  output logic        fit_abort,

  input  logic        desc_valid,
  input  logic [15:0] desc_tag,
  input  logic        desc_apply,
  output logic        desc_pop,

  input  logic        res_ready,
  output logic        res_push,
  output logic [51:0] res_data,

  output logic        stopped,
  output logic        ev_no_descriptor,
  output logic        ev_dropped,
  output logic        ev_no_commit,
  output logic        ev_clamped
);

  localparam int ABORT_DELAY = LANE_CORR_LATENCY + 1;
  localparam int DRAIN_CYCLES = 48;
  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_INDEX_WIDTH = $clog2(QUEUE_DEPTH);
  localparam int QUEUE_COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);

  localparam logic [3:0] RESET_STATUS = 4'b0011;

  // Descriptor pairing
  logic        pair_active;
  logic        pair_taken;
  logic        pair_commit;
  logic        pair_has_descriptor;
  logic [15:0] pair_tag;
  logic        pair_apply;
  logic        pop;
  logic        end_has_descriptor;
  logic [15:0] end_tag;
  logic        end_apply;
  logic        untaken_paired;

  // Taken burst in its preamble
  logic [2:0]  current_number;
  logic        complete;
  logic        complete_rotate;

  // Fit hand-over
  logic        await_slope;
  logic        await_quality;
  logic        fit_done;
  logic [2:0]  slope_number;
  logic        slope_rotate;
  logic [15:0] limit;
  logic [15:0] negative_limit;
  logic [15:0] applied_delay;
  logic        clamped;
  logic        slope_taken;
  logic [15:0] result_dc;
  logic [15:0] result_quality;
  logic [ABORT_DELAY-1:0] abort_pipe;

  // Slope table
  logic [7:0]  table_valid;
  logic [7:0]  table_rotate;
  logic [7:0][15:0] table_delay;

  // Arbiter
  logic        slope_known;
  logic        go;

  // Result queue
  logic        enqueue;
  logic        enqueue_awaits;
  logic [15:0] enqueue_tag;
  logic [2:0]  enqueue_status;
  logic [QUEUE_DEPTH-1:0] queue_awaits;
  logic [15:0] queue_tag [QUEUE_DEPTH];
  logic [2:0]  queue_status [QUEUE_DEPTH];
  logic [QUEUE_COUNT_WIDTH-1:0] queue_count;
  logic [QUEUE_INDEX_WIDTH-1:0] queue_write;
  logic [QUEUE_INDEX_WIDTH-1:0] queue_read;
  logic        head_awaits;
  logic [15:0] head_tag;
  logic [2:0]  head_status;
  logic        head_result_ready;
  logic        dequeue;
  logic        push_result;
  logic        drop_result;
  logic        reset_pending;
  logic        dropped_before;

  // Stop confirmation
  logic        active;
  logic [5:0]  drain_count;

  // Pop a descriptor at the burst's first block, or later up to its 64th beat
  assign pop = desc_valid && !flush && (burst_start || (pair_active && !pair_has_descriptor && !burst_stop));
  assign desc_pop = pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_active <= 1'b0;
      pair_has_descriptor <= 1'b0;
    end else if (burst_start) begin
      pair_active <= 1'b1;
      pair_has_descriptor <= pop;
    end else if (burst_stop || burst_end) begin
      pair_active <= 1'b0;
      pair_has_descriptor <= 1'b0;
    end else if (pop) begin
      pair_has_descriptor <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (burst_start) begin
      pair_taken <= burst_start_taken;
      pair_commit <= commit_valid;
    end
    if (pop) begin
      pair_tag <= desc_tag;
      pair_apply <= desc_apply;
    end
  end

  // A burst that the datapath did not take returns its aborted result as soon as it pairs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      untaken_paired <= 1'b0;
    end else begin
      untaken_paired <= pop && (burst_start ? !burst_start_taken : !pair_taken);
    end
  end

  assign end_has_descriptor = pair_has_descriptor || pop;
  assign end_tag = pair_has_descriptor ? pair_tag : desc_tag;
  assign end_apply = pair_has_descriptor ? pair_apply : desc_apply;

  always_ff @(posedge clk) begin
    if (burst_start && burst_start_taken) begin
      current_number <= burst_number;
    end
  end

  // Queue a result at the 64th beat of a taken burst, or when a burst with a descriptor aborts
  assign complete = burst_end && burst_end_taken;
  assign complete_rotate = pair_commit && (!end_has_descriptor || end_apply);

  always_comb begin
    enqueue = 1'b0;
    enqueue_awaits = 1'b0;
    enqueue_tag = pair_tag;
    enqueue_status = {!pair_commit, 2'b10};
    if (untaken_paired) begin
      enqueue = 1'b1;
    end else if (burst_stop && burst_stop_taken && pair_has_descriptor) begin
      enqueue = 1'b1;
    end else if (complete) begin
      enqueue = 1'b1;
      enqueue_awaits = pair_commit;
      enqueue_tag = end_has_descriptor ? end_tag : 16'd0;
      enqueue_status = {!pair_commit, 1'b0, !end_has_descriptor};
    end
  end

  // Hold the clamp bounds in registers, so that the slope's path to the start delay starts at the compare
  always_ff @(posedge clk) begin
    limit <= delay_limit[15] ? 16'h7fff : delay_limit;
    negative_limit <= delay_limit[15] ? 16'h8001 : -delay_limit;
  end

  // Clamp the measured delay
  always_comb begin
    clamped = 1'b1;
    if ($signed(slope_dc) > $signed(limit)) begin
      applied_delay = limit;
    end else if ($signed(slope_dc) < $signed(negative_limit)) begin
      applied_delay = negative_limit;
    end else begin
      applied_delay = slope_dc;
      clamped = 1'b0;
    end
  end

  // Follow the fit of the completed burst
  assign slope_taken = slope_valid && await_slope;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      await_slope <= 1'b0;
      await_quality <= 1'b0;
      fit_done <= 1'b0;
    end else begin
      if (complete && pair_commit) begin
        await_slope <= 1'b1;
      end else if (slope_taken) begin
        await_slope <= 1'b0;
      end
      if (quality_valid && (await_quality || slope_taken)) begin
        await_quality <= 1'b0;
      end else if (slope_taken) begin
        await_quality <= 1'b1;
      end
      if (quality_valid && (await_quality || slope_taken)) begin
        fit_done <= 1'b1;
      end else if (dequeue && head_awaits) begin
        fit_done <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      slope_number <= current_number;
      slope_rotate <= complete_rotate;
    end
    if (slope_taken) begin
      result_dc <= slope_dc;
    end
    if (quality_valid) begin
      result_quality <= quality;
    end
  end

  // Abort the fit once the stopped burst's last beat has reached it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_pipe <= '0;
    end else begin
      abort_pipe <= {abort_pipe[ABORT_DELAY-2:0], burst_stop && burst_stop_taken};
    end
  end

  assign fit_abort = abort_pipe[ABORT_DELAY-1];

  // Clear an entry at the burst's first beat and set it when its slope is known
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid <= 8'd0;
    end else begin
      if (burst_start && burst_start_taken) begin
        table_valid[burst_number] <= 1'b0;
      end
      if (complete && !pair_commit) begin
        table_valid[current_number] <= 1'b1;
      end
      if (slope_taken) begin
        table_valid[slope_number] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (complete && !pair_commit) begin
      table_rotate[current_number] <= 1'b0;
    end
    if (slope_taken) begin
      table_rotate[slope_number] <= slope_rotate;
      table_delay[slope_number] <= applied_delay;
    end
  end

  // Issue a buffered beat in every slot that no preamble beat claims. A
  // slope counts from the cycle after it is taken, when the lanes hold its
  // start phase.
  assign slope_known = head_idle || table_valid[head_number];
  assign go = head_valid && slope_known && !preamble_claim;
  assign read_issue = go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_valid <= 1'b0;
      sel_valid <= 1'b0;
    end else begin
      iss_valid <= go;
      sel_valid <= iss_valid || preamble_beat;
    end
  end

  // Load the head's fields in every cycle, since iss_valid qualifies them, to keep the late issue off their enables
  always_ff @(posedge clk) begin
    sel_corr <= preamble_beat;
    iss_sob <= head_sob;
    iss_last <= head_last;
    iss_burst <= head_burst;
    iss_first <= head_first;
    iss_rotate <= !head_idle && table_rotate[head_number];
  end

  // Give the lanes the delay of the next block to start, a cycle ahead of its
  // first issue. A slope taken in this cycle goes straight in.
  always_ff @(posedge clk) begin
    if (slope_taken && slope_number == start_number) begin
      start_delay <= applied_delay;
    end else begin
      start_delay <= table_delay[start_number];
    end
  end

  // Keep results in burst order. A complete burst waits 76 cycles after its
  // end for its quality, in which at most three later bursts return a result,
  // so four entries never overflow.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      if (enqueue && !dequeue) begin
        queue_count <= queue_count + 1'b1;
      end else if (!enqueue && dequeue) begin
        queue_count <= queue_count - 1'b1;
      end
      if (enqueue) begin
        queue_write <= queue_write + 1'b1;
      end
      if (dequeue) begin
        queue_read <= queue_read + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enqueue) begin
      queue_awaits[queue_write] <= enqueue_awaits;
      queue_tag[queue_write] <= enqueue_tag;
      queue_status[queue_write] <= enqueue_status;
    end
  end

  assign head_awaits = queue_awaits[queue_read];
  assign head_tag = queue_tag[queue_read];
  assign head_status = queue_status[queue_read];

  // Push the reset result first, and drop what the FIFO cannot take
  assign head_result_ready = queue_count != '0 && (!head_awaits || fit_done);
  assign push_result = head_result_ready && res_ready && !reset_pending;
  assign drop_result = head_result_ready && !res_ready;
  assign dequeue = push_result || drop_result;
  assign res_push = (reset_pending && res_ready) || push_result;

  always_comb begin
    if (reset_pending) begin
      res_data = {48'd0, RESET_STATUS};
    end else if (head_awaits) begin
      res_data = {head_tag, result_dc, result_quality, dropped_before, head_status};
    end else begin
      res_data = {head_tag, 32'd0, dropped_before, head_status};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_pending <= 1'b1;
      dropped_before <= 1'b0;
    end else begin
      if (res_ready) begin
        reset_pending <= 1'b0;
      end
      if (drop_result) begin
        dropped_before <= 1'b1;
      end else if (push_result) begin
        dropped_before <= 1'b0;
      end
    end
  end

  // Report events to the register port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_no_descriptor <= 1'b0;
      ev_no_commit <= 1'b0;
      ev_clamped <= 1'b0;
      ev_dropped <= 1'b0;
    end else begin
      ev_no_descriptor <= complete && !end_has_descriptor;
      ev_no_commit <= enqueue && enqueue_status[2];
      ev_clamped <= slope_taken && clamped;
      ev_dropped <= drop_result;
    end
  end

  // Confirm the stop once nothing of a taken burst is left in flight. Queued
  // results are left out, since bursts seen while disabled queue them too.
  assign active = ingress_busy || head_valid || iss_valid || sel_valid || abort_pipe != '0
                  || await_slope || await_quality;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count <= 6'd0;
    end else if (active) begin
      drain_count <= 6'(DRAIN_CYCLES);
    end else if (drain_count != 6'd0) begin
      drain_count <= drain_count - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stopped <= !enable;
    end else begin
      stopped <= !enable && !active && drain_count == 6'd0;
    end
  end

endmodule
