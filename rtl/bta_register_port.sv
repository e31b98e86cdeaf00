// Register port

module bta_register_port (
  input  logic        clk_cfg,
  input  logic        cfg_rst_n,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        access_start,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic        access_refused,
  input  logic [31:0] access_rdata,

  output logic        commit_request,
  input  logic        commit_pending,
  input  logic        commit_refused,
  output logic        flush_request,
  output logic        enable,
  output logic [15:0] delay_limit,
  output logic        delay_limit_written,

  input  logic        status_stopped,
  input  logic        status_commit_busy,
  input  logic        status_commit_valid,
  input  logic        status_commit_refused,
  input  logic [23:0] status_commit_info,

  input  logic        error_no_descriptor,
  input  logic        error_dropped,
  input  logic [3:0]  dropped_results,
  input  logic        error_no_commit,
  input  logic        error_clamped
);

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_ERROR = 12'h002;
  localparam logic [11:0] ADDR_DELAY_LIMIT = 12'h003;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h004;
  localparam logic [11:0] ADDR_COMMIT_INFO = 12'h005;
  localparam logic [11:0] ADDR_ID = 12'h006;
  localparam logic [31:0] BLOCK_ID = 32'h4254_4101;

  logic        answer;
  logic        waiting;
  logic        accept;
  logic        bridge_address;
  logic        register_access;
  logic        register_write;
  logic        write_ctrl;
  logic        write_error;
  logic        write_delay_limit;
  logic        write_drop_count;
  logic        commit_busy;
  logic        commit_asked;
  logic        enable_refused;
  logic [5:0]  error;
  logic [5:0]  error_set;
  logic [5:0]  error_clear;
  logic [15:0] drop_count;
  logic [16:0] drop_sum;
  logic [31:0] read_value;

  // Keep the acknowledge low from the first cycle of a reset
  assign cfg_ack = answer && cfg_rst_n;

  // Accept a request once, while no answer is due
  assign accept = cfg_rst_n && cfg_req && !answer && !waiting;

  // Training, table and broadcast table words cross to clk_dsp
  assign bridge_address = cfg_addr[11] || (cfg_addr[11:10] == 2'b01 && (cfg_addr[9:8] == 2'b11 || cfg_addr[9:6] <= 4'd4));
  assign access_start = accept && bridge_address;
  assign access_write = cfg_we;
  assign access_addr = cfg_addr;
  assign access_wdata = cfg_wdata;

  assign register_access = accept && !bridge_address;
  assign register_write = register_access && cfg_we;
  assign write_ctrl = register_write && cfg_addr == ADDR_CTRL;
  assign write_error = register_write && cfg_addr == ADDR_ERROR;
  assign write_delay_limit = register_write && cfg_addr == ADDR_DELAY_LIMIT;
  assign write_drop_count = register_write && cfg_addr == ADDR_DROP_COUNT;

  // Control requests
  assign commit_busy = commit_pending || status_commit_busy;
  assign commit_asked = write_ctrl && cfg_wdata[1];
  assign commit_request = commit_asked && !commit_busy;
  assign enable_refused = write_ctrl && cfg_wdata[0] && (commit_busy || cfg_wdata[1]);
  assign flush_request = write_ctrl && cfg_wdata[2];
  assign delay_limit_written = write_delay_limit;

  // Sticky errors, set ahead of a clear in the same cycle
  assign error_set[0] = (commit_asked && commit_busy) || commit_refused || (waiting && access_done && access_refused);
  assign error_set[1] = error_no_descriptor;
  assign error_set[2] = error_dropped;
  assign error_set[3] = error_no_commit;
  assign error_set[4] = error_clamped;
  assign error_set[5] = enable_refused;
  assign error_clear = write_error ? cfg_wdata[5:0] : 6'b0;

  // Read the registers
  always_comb begin
    case (cfg_addr)
      ADDR_CTRL:        read_value = {29'b0, 1'b0, commit_busy, enable};
      ADDR_STATUS:      read_value = {28'b0, status_commit_refused, status_commit_valid, commit_busy, status_stopped};
      ADDR_ERROR:       read_value = {26'b0, error};
      ADDR_DELAY_LIMIT: read_value = {16'b0, delay_limit};
      ADDR_DROP_COUNT:  read_value = {16'b0, drop_count};
      ADDR_COMMIT_INFO: read_value = {8'b0, status_commit_info};
      ADDR_ID:          read_value = BLOCK_ID;
      default:          read_value = 32'b0;
    endcase
  end

  // Acknowledge a register access in the second cycle, and a bridge access when it returns
  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      answer <= 1'b0;
      cfg_rdata <= '0;
      waiting <= 1'b0;
    end else begin
      answer <= register_access || (waiting && access_done);
      waiting <= access_start || (waiting && !access_done);
      if (register_access && !cfg_we) begin
        cfg_rdata <= read_value;
      end else if (waiting && access_done) begin
        cfg_rdata <= access_rdata;
      end else begin
        cfg_rdata <= '0;
      end
    end
  end

  // Write the registers
  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      enable <= 1'b0;
      delay_limit <= 16'h7FFF;
      error <= '0;
    end else begin
      if (write_ctrl) begin
        enable <= cfg_wdata[0] && !enable_refused;
      end
      if (write_delay_limit) begin
        delay_limit <= cfg_wdata[15:0];
      end
      error <= (error & ~error_clear) | error_set;
    end
  end

  // Count dropped results, saturating
  assign drop_sum = {1'b0, drop_count} + 17'(dropped_results);

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      drop_count <= '0;
    end else if (write_drop_count) begin
      drop_count <= '0;
    end else if (error_dropped) begin
      drop_count <= drop_sum[15:0] | {16{drop_sum[16]}};
    end
  end

endmodule
