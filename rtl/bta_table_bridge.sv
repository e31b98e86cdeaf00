// Configuration bridge from clk_cfg to clk_dsp

module bta_table_bridge (
  input  logic        clk_cfg,
  input  logic        cfg_rst_n,
  input  logic        cfg_rst_dsp_n,

  input  logic        access_start,
  input  logic        access_write,
  input  logic [11:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic        access_refused,
  output logic [31:0] access_rdata,

  input  logic        commit_request,
  output logic        commit_pending,
  output logic        commit_refused,
  input  logic        flush_request,
  input  logic        enable,
  input  logic [15:0] delay_limit,
  input  logic        delay_limit_written,

  output logic        status_stopped,
  output logic        status_commit_busy,
  output logic        status_commit_valid,
  output logic        status_commit_refused,
  output logic [23:0] status_commit_info,

  output logic        error_no_descriptor,
  output logic        error_dropped,
  output logic [3:0]  dropped_results,
  output logic        error_no_commit,
  output logic        error_clamped,

  input  logic        clk_dsp,
  input  logic        dsp_rst_n,
  input  logic        dsp_rst_cfg_n,

  output logic        br_tbl_en,
  output logic        br_tbl_we,
  output logic [7:0]  br_tbl_lanes,
  output logic [7:0]  br_tbl_addr,
  output logic [31:0] br_tbl_wdata,
  input  logic [31:0] br_tbl_rdata,

  output logic        br_trn_en,
  output logic        br_trn_we,
  output logic [2:0]  br_trn_macro,
  output logic [5:0]  br_trn_addr,
  output logic [27:0] br_trn_wdata,
  input  logic [27:0] br_trn_rdata,

  output logic        br_commit,
  output logic        br_flush,
  output logic [15:0] br_delay_limit,
  output logic        br_enable,

  input  logic        st_stopped,
  input  logic        st_commit_busy,
  input  logic        st_commit_valid,
  input  logic        st_commit_refused,
  input  logic [23:0] st_commit_info,

  input  logic        ev_no_descriptor,
  input  logic        ev_dropped,
  input  logic        ev_no_commit,
  input  logic        ev_clamped
);

  localparam int CFG_CLEAR_DELAY = 2;
  localparam int DSP_CLEAR_DELAY = 40;

  // Event counts wrap at 16, above the 13 clk_dsp edges that one clk_cfg
  // period and the one-period path bound can hold
  localparam int EVENT_WIDTH = 4;

  function automatic logic [EVENT_WIDTH-1:0] gray_to_binary(input logic [EVENT_WIDTH-1:0] gray);
    logic [EVENT_WIDTH-1:0] binary;
    binary[EVENT_WIDTH-1] = gray[EVENT_WIDTH-1];
    for (int bit_index = EVENT_WIDTH - 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  function automatic logic [EVENT_WIDTH-1:0] binary_to_gray(input logic [EVENT_WIDTH-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // Held request, written in clk_cfg and read in clk_dsp
  logic        request_toggle;
  logic        request_commit;
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;

  // Held answer, written in clk_dsp and read in clk_cfg
  logic        ack_toggle;
  logic        held_refused;
  logic [31:0] held_rdata;
  logic [23:0] held_info;
  logic        held_busy;

  logic                         flush_toggle;
  logic                         limit_toggle;
  logic [3:0][EVENT_WIDTH-1:0]  event_count_gray;

  // Configuration side

  logic                       cfg_reset;
  logic [CFG_CLEAR_DELAY-2:0] cfg_reset_history;
  logic                       cfg_clear;
  logic                       ack_sync;
  logic [3:0][EVENT_WIDTH-1:0] event_sync;
  logic [3:0][EVENT_WIDTH-1:0] event_last;
  logic                       in_flight;
  logic                       flight_commit;
  logic                       access_waiting;
  logic                       commit_waiting;
  logic                       arrival;
  logic                       channel_free;
  logic                       launch_commit;
  logic                       launch_access;
  logic                       limit_resend;
  logic                       flush_waiting;
  logic                       answer_refused;
  logic                       commit_answered;

  assign cfg_reset = !cfg_rst_n || !cfg_rst_dsp_n;

  // Fill a thermometer with reset cycles before clearing the toggles
  always_ff @(posedge clk_cfg) begin
    if (!cfg_reset) begin
      cfg_reset_history <= '0;
    end else begin
      cfg_reset_history <= (CFG_CLEAR_DELAY - 1)'({cfg_reset_history, 1'b1});
    end
  end

  assign cfg_clear = cfg_reset && cfg_reset_history[CFG_CLEAR_DELAY-2];

  // Synchronize the answer toggle, events and status
  bta_sync u_ack_sync (
    .clk (clk_cfg),
    .d   (ack_toggle),
    .q   (ack_sync)
  );

  bta_sync #(.WIDTH(4 * EVENT_WIDTH)) u_event_sync (
    .clk (clk_cfg),
    .d   (event_count_gray),
    .q   (event_sync)
  );

  bta_sync #(.WIDTH(4)) u_status_sync (
    .clk (clk_cfg),
    .d   ({st_commit_refused, st_commit_valid, held_busy, st_stopped}),
    .q   ({status_commit_refused, status_commit_valid, status_commit_busy, status_stopped})
  );

  // Launch a commit ahead of a waiting access
  assign arrival = in_flight && (ack_sync == request_toggle);
  assign channel_free = !in_flight || arrival;
  assign launch_commit = !cfg_reset && channel_free && (commit_waiting || commit_request);
  assign launch_access = !cfg_reset && channel_free && !launch_commit && (access_waiting || access_start);

  always_ff @(posedge clk_cfg) begin
    if (cfg_clear) begin
      request_toggle <= 1'b0;
    end else if (launch_commit || launch_access) begin
      request_toggle <= !request_toggle;
    end
  end

  // The host holds its request until the acknowledge, so the port fields are still valid at a late launch
  always_ff @(posedge clk_cfg) begin
    if (launch_commit || launch_access) begin
      request_commit <= launch_commit;
      request_write <= access_write;
      request_addr <= access_addr;
      request_wdata <= access_wdata;
    end
  end

  // Track the request channel. A reset of the datapath alone keeps every
  // request that is not yet answered, also one in flight, and launches it
  // again when the reset ends, since the datapath may not have carried it out.
  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      in_flight <= 1'b0;
      flight_commit <= 1'b0;
      access_waiting <= 1'b0;
      commit_waiting <= 1'b0;
      commit_pending <= 1'b0;
    end else if (cfg_reset) begin
      in_flight <= 1'b0;
      access_waiting <= access_waiting || access_start || (in_flight && !flight_commit);
      commit_waiting <= commit_waiting || commit_request || (in_flight && flight_commit);
      commit_pending <= commit_pending || commit_request;
    end else begin
      in_flight <= launch_commit || launch_access || (in_flight && !arrival);
      if (launch_commit || launch_access) begin
        flight_commit <= launch_commit;
      end
      access_waiting <= (access_waiting || access_start) && !launch_access;
      commit_waiting <= (commit_waiting || commit_request) && !launch_commit;
      commit_pending <= commit_request || (commit_pending && !(arrival && flight_commit));
    end
  end

  // Capture the answer
  always_ff @(posedge clk_cfg) begin
    if (cfg_reset) begin
      access_rdata <= '0;
      answer_refused <= 1'b0;
    end else if (arrival) begin
      access_rdata <= held_rdata;
      answer_refused <= held_refused;
    end
  end

  // Report the end of an access or commit
  always_ff @(posedge clk_cfg) begin
    if (cfg_reset) begin
      access_done <= 1'b0;
      commit_answered <= 1'b0;
    end else begin
      access_done <= arrival && !flight_commit;
      commit_answered <= arrival && flight_commit;
    end
  end

  assign access_refused = access_done && answer_refused;
  assign commit_refused = commit_answered && answer_refused;

  // Send flush and limit updates as toggles, holding a flush through a datapath reset
  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      flush_waiting <= 1'b0;
    end else begin
      flush_waiting <= cfg_reset && (flush_waiting || flush_request);
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (cfg_clear) begin
      flush_toggle <= 1'b0;
    end else if (!cfg_reset && (flush_request || flush_waiting)) begin
      flush_toggle <= !flush_toggle;
    end
  end

  // Resend the limit after every reset, since the clk_dsp copy may have been reset alone
  always_ff @(posedge clk_cfg) begin
    if (cfg_reset) begin
      limit_resend <= 1'b1;
    end else begin
      limit_resend <= 1'b0;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (cfg_clear) begin
      limit_toggle <= 1'b0;
    end else if (!cfg_reset && (delay_limit_written || limit_resend)) begin
      limit_toggle <= !limit_toggle;
    end
  end

  // Turn event counts into pulses, and count the dropped results
  always_ff @(posedge clk_cfg) begin
    if (cfg_clear) begin
      event_last <= '0;
    end else if (!cfg_reset) begin
      event_last <= event_sync;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (cfg_reset) begin
      error_no_descriptor <= 1'b0;
      error_dropped <= 1'b0;
      dropped_results <= '0;
      error_no_commit <= 1'b0;
      error_clamped <= 1'b0;
    end else begin
      error_no_descriptor <= event_sync[0] != event_last[0];
      error_dropped <= event_sync[1] != event_last[1];
      dropped_results <= gray_to_binary(event_sync[1]) - gray_to_binary(event_last[1]);
      error_no_commit <= event_sync[2] != event_last[2];
      error_clamped <= event_sync[3] != event_last[3];
    end
  end

  // Take the commit summary only while no commit is pending or running
  always_ff @(posedge clk_cfg) begin
    if (cfg_reset) begin
      status_commit_info <= '0;
    end else if (!commit_pending && !status_commit_busy) begin
      status_commit_info <= held_info;
    end
  end

  // Datapath side

  logic                       dsp_reset;
  logic [DSP_CLEAR_DELAY-2:0] dsp_reset_history;
  logic                       dsp_clear;
  logic                       request_sync;
  logic                       flush_sync;
  logic                       flush_last;
  logic                       limit_sync;
  logic                       limit_last;
  logic                       enable_sync;
  logic                       serving;
  logic [1:0]                 serve_step;
  logic                       new_request;
  logic                       issue;
  logic                       answer_now;
  logic                       captured_commit;
  logic                       captured_write;
  logic [11:0]                captured_addr;
  logic [31:0]                captured_wdata;
  logic                       captured_table;
  logic                       captured_broadcast;
  logic                       table_allowed;
  logic                       training_allowed;
  logic                       captured_allowed;
  logic                       read_table;
  logic                       read_training;
  logic [3:0]                 event_raised;
  logic                       busy_late;

  assign dsp_reset = !dsp_rst_n || !dsp_rst_cfg_n;
  assign event_raised = {ev_clamped, ev_no_commit, ev_dropped, ev_no_descriptor};

  // Register the commit busy flag before it crosses. It is decoded from the
  // commit state, and a decode can glitch when the state changes. Its fall
  // waits one more cycle, so that commit valid and refused, which rise as the
  // commit ends, reach clk_cfg ahead of it.
  always_ff @(posedge clk_dsp) begin
    busy_late <= st_commit_busy;
    held_busy <= st_commit_busy || busy_late;
  end

  // Fill a thermometer with reset cycles before clearing the toggles
  always_ff @(posedge clk_dsp) begin
    if (!dsp_reset) begin
      dsp_reset_history <= '0;
    end else begin
      dsp_reset_history <= (DSP_CLEAR_DELAY - 1)'({dsp_reset_history, 1'b1});
    end
  end

  assign dsp_clear = dsp_reset && dsp_reset_history[DSP_CLEAR_DELAY-2];

  // Synchronize the request, flush and limit toggles and the enable level
  bta_sync u_request_sync (
    .clk (clk_dsp),
    .d   (request_toggle),
    .q   (request_sync)
  );

  bta_sync u_flush_sync (
    .clk (clk_dsp),
    .d   (flush_toggle),
    .q   (flush_sync)
  );

  bta_sync u_limit_sync (
    .clk (clk_dsp),
    .d   (limit_toggle),
    .q   (limit_sync)
  );

  bta_sync u_enable_sync (
    .clk (clk_dsp),
    .d   (enable),
    .q   (enable_sync)
  );

  // Capture the held request
  assign new_request = !dsp_reset && !serving && (request_sync != ack_toggle);

  always_ff @(posedge clk_dsp) begin
    if (new_request) begin
      captured_commit <= request_commit;
      captured_write <= request_write;
      captured_addr <= request_addr;
      captured_wdata <= request_wdata;
    end
  end

  // Step through the access, two cycles of read latency and the answer
  always_ff @(posedge clk_dsp) begin
    if (dsp_reset) begin
      serving <= 1'b0;
      serve_step <= '0;
    end else if (new_request) begin
      serving <= 1'b1;
      serve_step <= '0;
    end else if (serving) begin
      serving <= serve_step != 2'd3;
      serve_step <= serve_step + 1'b1;
    end
  end

  assign issue = !dsp_reset && serving && serve_step == 2'd0;
  assign answer_now = !dsp_reset && serving && serve_step == 2'd3;

  // Refuse what the datapath state does not allow
  assign captured_table = captured_addr[11] || (captured_addr[11:8] == 4'h7);
  assign captured_broadcast = captured_addr[11:8] == 4'h7;
  assign table_allowed = st_stopped && !br_enable;
  assign training_allowed = table_allowed && !st_commit_busy;
  assign captured_allowed = (captured_table && !captured_commit) ? table_allowed : training_allowed;

  // Issue the access for one cycle
  always_ff @(posedge clk_dsp) begin
    if (dsp_reset) begin
      br_tbl_en <= 1'b0;
      br_trn_en <= 1'b0;
      br_commit <= 1'b0;
    end else begin
      br_tbl_en <= issue && !captured_commit && captured_table && table_allowed && (captured_write || !captured_broadcast);
      br_trn_en <= issue && !captured_commit && !captured_table && training_allowed;
      br_commit <= issue && captured_commit && training_allowed;
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (issue) begin
      br_tbl_lanes <= captured_broadcast ? 8'hFF : (8'h01 << captured_addr[10:8]);
      held_refused <= !captured_allowed;
      read_table <= !captured_commit && captured_table && !captured_broadcast && !captured_write && table_allowed;
      read_training <= !captured_commit && !captured_table && !captured_write && training_allowed;
    end
  end

  assign br_tbl_we = captured_write;
  assign br_tbl_addr = captured_addr[7:0];
  assign br_tbl_wdata = captured_wdata;
  assign br_trn_we = captured_write;
  assign br_trn_macro = captured_addr[8:6];
  assign br_trn_addr = captured_addr[5:0];
  assign br_trn_wdata = captured_wdata[27:0];

  // Answer with the read data
  always_ff @(posedge clk_dsp) begin
    if (dsp_clear) begin
      ack_toggle <= 1'b0;
    end else if (answer_now) begin
      ack_toggle <= !ack_toggle;
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (answer_now) begin
      if (read_table) begin
        held_rdata <= br_tbl_rdata;
      end else if (read_training) begin
        held_rdata <= {4'b0, br_trn_rdata};
      end else begin
        held_rdata <= '0;
      end
    end
  end

  // Pulse flush on each toggle
  always_ff @(posedge clk_dsp) begin
    if (dsp_clear) begin
      flush_last <= 1'b0;
    end else if (!dsp_reset) begin
      flush_last <= flush_sync;
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (dsp_reset) begin
      br_flush <= 1'b0;
    end else begin
      br_flush <= flush_sync != flush_last;
    end
  end

  // Load the delay limit on each toggle
  always_ff @(posedge clk_dsp) begin
    if (dsp_clear) begin
      limit_last <= 1'b0;
    end else if (!dsp_reset) begin
      limit_last <= limit_sync;
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (dsp_reset) begin
      br_delay_limit <= 16'h7FFF;
    end else if (limit_sync != limit_last) begin
      br_delay_limit <= delay_limit;
    end
  end

  // Hold the datapath disabled while this side is in reset
  always_ff @(posedge clk_dsp) begin
    if (dsp_reset) begin
      br_enable <= 1'b0;
    end else begin
      br_enable <= enable_sync;
    end
  end

  // Count each kind of error event in Gray code, so one bit changes per event
  always_ff @(posedge clk_dsp) begin
    if (dsp_clear) begin
      event_count_gray <= '0;
    end else if (!dsp_reset) begin
      for (int kind = 0; kind < 4; kind++) begin
        if (event_raised[kind]) begin
          event_count_gray[kind] <= binary_to_gray(gray_to_binary(event_count_gray[kind]) + 1'b1);
        end
      end
    end
  end

  // Freeze the commit summary while a commit runs
  always_ff @(posedge clk_dsp) begin
    if (!dsp_reset && !st_commit_busy) begin
      held_info <= st_commit_info;
    end
  end

endmodule
