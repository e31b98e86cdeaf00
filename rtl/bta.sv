// Burst timing aligner

module bta
  import bta_pkg::*;
(
  input  logic         clk_dsp,
  input  logic         rst_dsp_n,
  input  logic         clk_mac,
  input  logic         rst_mac_n,
  input  logic         clk_cfg,
  input  logic         rst_cfg_n,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  // Chain inputs are connected when the chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  input  logic         fft_valid,
  input  logic         fft_sob,
  input  logic         fft_burst,
  input  logic         fft_first,
  input  logic [127:0] fft_data,

  output logic         ifft_valid,
  output logic         ifft_sob,
  output logic         ifft_burst,
  output logic         ifft_first,
  output logic [127:0] ifft_data,

  input  logic         mac_desc_valid,
  output logic         mac_desc_ready,
  input  logic [15:0]  mac_desc_tag,
  input  logic         mac_desc_apply,

  output logic         mac_res_valid,
  input  logic         mac_res_ready,
  output logic [15:0]  mac_res_tag,
  output logic [7:0]   mac_res_int,
  output logic [7:0]   mac_res_frac,
  output logic [15:0]  mac_res_quality,
  output logic [3:0]   mac_res_status,

  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata
);

  localparam int SOUTH_DELAY = LANE_ROT_LATENCY + 1;

  // Clock roots
  logic clk;
  logic clk_mac_root;
  logic clk_cfg_root;

  // Internal resets, named by domain and source
  logic rst_n;
  logic dsp_rst_mac_n;
  logic dsp_rst_cfg_n;
  logic mac_rst_n;
  logic mac_rst_dsp_n;
  logic cfg_rst_n;
  logic cfg_rst_dsp_n;

  // Register port to bridge
  logic        access_start;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic        access_refused;
  logic [31:0] access_rdata;
  logic        commit_request;
  logic        commit_pending;
  logic        commit_refused;
  logic        flush_request;
  logic        enable_cfg;
  logic [15:0] delay_limit_cfg;
  logic        delay_limit_written;
  logic        status_stopped;
  logic        status_commit_busy;
  logic        status_commit_valid;
  logic        status_commit_refused;
  logic [23:0] status_commit_info;
  logic        error_no_descriptor;
  logic        error_dropped;
  logic [3:0]  dropped_results;
  logic        error_no_commit;
  logic        error_clamped;

  // Bridge to datapath
  logic        br_tbl_en;
  logic        br_tbl_we;
  logic [7:0]  br_tbl_lanes;
  logic [7:0]  br_tbl_addr;
  logic [31:0] br_tbl_wdata;
  logic [31:0] br_tbl_rdata;
  logic        br_trn_en;
  logic        br_trn_we;
  logic [2:0]  br_trn_macro;
  logic [5:0]  br_trn_addr;
  logic [27:0] br_trn_wdata;
  logic [27:0] br_trn_rdata;
  logic        br_commit;
  logic        br_flush;
  logic [15:0] br_delay_limit;
  logic        br_enable;
  logic        st_stopped;
  logic        ev_no_descriptor;
  logic        ev_dropped;
  logic        ev_no_commit;
  logic        ev_clamped;

  // Descriptor and result FIFOs
  logic        desc_valid;
  logic        desc_pop;
  logic [15:0] desc_tag;
  logic        desc_apply;
  logic        res_ready;
  logic        res_push;
  logic [51:0] res_data;

  // Ingress
  logic         preamble_claim;
  logic         burst_start;
  logic         burst_start_taken;
  logic [2:0]   burst_number;
  logic         burst_stop;
  logic         burst_stop_taken;
  logic         burst_end;
  logic         burst_end_taken;
  logic         write_valid;
  logic         write_start;
  logic [4:0]   write_beat;
  logic         write_idle;
  logic         write_burst;
  logic         write_first;
  logic [2:0]   write_number;
  logic [127:0] write_data;
  logic         training_read;
  logic [5:0]   training_address;
  logic         corr_valid;
  logic         corr_block;
  logic [4:0]   corr_beat;
  logic [127:0] corr_data;
  logic         ingress_busy;

  // Payload buffer
  logic         head_valid;
  logic         head_sob;
  logic         head_last;
  logic         head_idle;
  logic         head_burst;
  logic         head_first;
  logic [2:0]   head_number;
  logic [2:0]   start_number;
  logic [7:0]   numbers_held;
  logic         read_issue;
  logic [127:0] buffer_data;

  // Training store
  logic         cm_rd_en;
  logic [5:0]   cm_rd_addr;
  logic [139:0] training_data;

  // Rotator issue and operand select
  logic         iss_valid;
  logic         iss_sob;
  logic         iss_last;
  logic         iss_rotate;
  logic [15:0]  start_delay;
  logic         iss_burst;
  logic         iss_first;
  logic         sel_valid;
  logic         sel_corr;

  // Lanes
  logic [7:0]   lane_table_enable;
  logic [31:0]  lane_table_rdata [LANES];
  logic [11:0]  cv_theta [LANES];
  logic [12:0]  cv_mag [LANES];
  logic [15:0]  rot_data [LANES];

  // Lane to centre transport
  logic                  info_valid [LANE_CORR_LATENCY];
  logic                  info_block [LANE_CORR_LATENCY];
  logic [4:0]            info_beat [LANE_CORR_LATENCY];
  logic [7:0]            info_mask [LANE_CORR_LATENCY];
  logic                  pv_valid;
  logic                  pv_block;
  logic [4:0]            pv_beat;
  logic [8*12-1:0]       pv_theta;
  logic [8*13-1:0]       pv_mag;
  logic [7:0]            pv_mask;
  logic [7:0]            corr_mask;

  // Fit
  logic         fit_abort;
  logic         slope_valid;
  logic [15:0]  slope_dc;
  logic         quality_valid;
  logic [15:0]  quality;
  logic         fit_commit_busy;
  logic         fit_commit_valid;
  logic         fit_commit_refused;
  logic [23:0]  fit_commit_info;

  // South flags
  logic [SOUTH_DELAY-1:0] south_valid;
  logic [SOUTH_DELAY-1:0] south_sob;
  logic [SOUTH_DELAY-1:0] south_burst;
  logic [SOUTH_DELAY-1:0] south_first;

  // Select scan_clk at every clock root in test mode
  bta_clock_mux u_clk_dsp_mux (
    .clk_func  (clk_dsp),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk)
  );

  bta_clock_mux u_clk_mac_mux (
    .clk_func  (clk_mac),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_mac_root)
  );

  bta_clock_mux u_clk_cfg_mux (
    .clk_func  (clk_cfg),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_cfg_root)
  );

  // Synchronize each reset pin in every domain that it clears
  bta_reset_sync u_dsp_rst_dsp (
    .clk       (clk),
    .rst_pin_n (rst_dsp_n),
    .rst_n     (rst_n)
  );

  bta_reset_sync u_dsp_rst_mac (
    .clk       (clk),
    .rst_pin_n (rst_mac_n),
    .rst_n     (dsp_rst_mac_n)
  );

  bta_reset_sync u_dsp_rst_cfg (
    .clk       (clk),
    .rst_pin_n (rst_cfg_n),
    .rst_n     (dsp_rst_cfg_n)
  );

  bta_reset_sync u_mac_rst_mac (
    .clk       (clk_mac_root),
    .rst_pin_n (rst_mac_n),
    .rst_n     (mac_rst_n)
  );

  bta_reset_sync u_mac_rst_dsp (
    .clk       (clk_mac_root),
    .rst_pin_n (rst_dsp_n),
    .rst_n     (mac_rst_dsp_n)
  );

  bta_reset_sync u_cfg_rst_cfg (
    .clk       (clk_cfg_root),
    .rst_pin_n (rst_cfg_n),
    .rst_n     (cfg_rst_n)
  );

  bta_reset_sync u_cfg_rst_dsp (
    .clk       (clk_cfg_root),
    .rst_pin_n (rst_dsp_n),
    .rst_n     (cfg_rst_dsp_n)
  );

  // Chains are stitched after synthesis
  assign scan_out = 16'd0;

  // MAC port and its FIFOs
  bta_mac_port u_mac_port (
    .clk_mac         (clk_mac_root),
    .mac_rst_n       (mac_rst_n),
    .mac_rst_dsp_n   (mac_rst_dsp_n),
    .mac_desc_valid  (mac_desc_valid),
    .mac_desc_ready  (mac_desc_ready),
    .mac_desc_tag    (mac_desc_tag),
    .mac_desc_apply  (mac_desc_apply),
    .mac_res_valid   (mac_res_valid),
    .mac_res_ready   (mac_res_ready),
    .mac_res_tag     (mac_res_tag),
    .mac_res_int     (mac_res_int),
    .mac_res_frac    (mac_res_frac),
    .mac_res_quality (mac_res_quality),
    .mac_res_status  (mac_res_status),
    .clk_dsp         (clk),
    .dsp_rst_n       (rst_n),
    .dsp_rst_mac_n   (dsp_rst_mac_n),
    .desc_valid      (desc_valid),
    .desc_pop        (desc_pop),
    .desc_tag        (desc_tag),
    .desc_apply      (desc_apply),
    .desc_flush      (br_flush),
    .res_ready       (res_ready),
    .res_push        (res_push),
    .res_data        (res_data)
  );

  // Register port and table bridge
  bta_register_port u_register_port (
    .clk_cfg               (clk_cfg_root),
    .cfg_rst_n             (cfg_rst_n),
    .cfg_req               (cfg_req),
    .cfg_we                (cfg_we),
    .cfg_addr              (cfg_addr),
    .cfg_wdata             (cfg_wdata),
    .cfg_ack               (cfg_ack),
    .cfg_rdata             (cfg_rdata),
    .access_start          (access_start),
    .access_write          (access_write),
    .access_addr           (access_addr),
    .access_wdata          (access_wdata),
    .access_done           (access_done),
    .access_refused        (access_refused),
    .access_rdata          (access_rdata),
    .commit_request        (commit_request),
    .commit_pending        (commit_pending),
    .commit_refused        (commit_refused),
    .flush_request         (flush_request),
    .enable                (enable_cfg),
    .delay_limit           (delay_limit_cfg),
    .delay_limit_written   (delay_limit_written),
    .status_stopped        (status_stopped),
    .status_commit_busy    (status_commit_busy),
    .status_commit_valid   (status_commit_valid),
    .status_commit_refused (status_commit_refused),
    .status_commit_info    (status_commit_info),
    .error_no_descriptor   (error_no_descriptor),
    .error_dropped         (error_dropped),
    .dropped_results       (dropped_results),
    .error_no_commit       (error_no_commit),
    .error_clamped         (error_clamped)
  );

  bta_table_bridge u_table_bridge (
    .clk_cfg               (clk_cfg_root),
    .cfg_rst_n             (cfg_rst_n),
    .cfg_rst_dsp_n         (cfg_rst_dsp_n),
    .access_start          (access_start),
    .access_write          (access_write),
    .access_addr           (access_addr),
    .access_wdata          (access_wdata),
    .access_done           (access_done),
    .access_refused        (access_refused),
    .access_rdata          (access_rdata),
    .commit_request        (commit_request),
    .commit_pending        (commit_pending),
    .commit_refused        (commit_refused),
    .flush_request         (flush_request),
    .enable                (enable_cfg),
    .delay_limit           (delay_limit_cfg),
    .delay_limit_written   (delay_limit_written),
    .status_stopped        (status_stopped),
    .status_commit_busy    (status_commit_busy),
    .status_commit_valid   (status_commit_valid),
    .status_commit_refused (status_commit_refused),
    .status_commit_info    (status_commit_info),
    .error_no_descriptor   (error_no_descriptor),
    .error_dropped         (error_dropped),
    .dropped_results       (dropped_results),
    .error_no_commit       (error_no_commit),
    .error_clamped         (error_clamped),
    .clk_dsp               (clk),
    .dsp_rst_n             (rst_n),
    .dsp_rst_cfg_n         (dsp_rst_cfg_n),
    .br_tbl_en             (br_tbl_en),
    .br_tbl_we             (br_tbl_we),
    .br_tbl_lanes          (br_tbl_lanes),
    .br_tbl_addr           (br_tbl_addr),
    .br_tbl_wdata          (br_tbl_wdata),
    .br_tbl_rdata          (br_tbl_rdata),
    .br_trn_en             (br_trn_en),
    .br_trn_we             (br_trn_we),
    .br_trn_macro          (br_trn_macro),
    .br_trn_addr           (br_trn_addr),
    .br_trn_wdata          (br_trn_wdata),
    .br_trn_rdata          (br_trn_rdata),
    .br_commit             (br_commit),
    .br_flush              (br_flush),
    .br_delay_limit        (br_delay_limit),
    .br_enable             (br_enable),
    .st_stopped            (st_stopped),
    .st_commit_busy        (fit_commit_busy),
    .st_commit_valid       (fit_commit_valid),
    .st_commit_refused     (fit_commit_refused),
    .st_commit_info        (fit_commit_info),
    .ev_no_descriptor      (ev_no_descriptor),
    .ev_dropped            (ev_dropped),
    .ev_no_commit          (ev_no_commit),
    .ev_clamped            (ev_clamped)
  );

  // North port, classes and buffer write
  bta_ingress u_ingress (
    .clk               (clk),
    .rst_n             (rst_n),
    .enable            (br_enable),
    .numbers_held      (numbers_held),
    .fft_valid         (fft_valid),
    .fft_sob           (fft_sob),
    .fft_burst         (fft_burst),
    .fft_first         (fft_first),
    .fft_data          (fft_data),
    .preamble_claim    (preamble_claim),
    .burst_start       (burst_start),
    .burst_start_taken (burst_start_taken),
    .burst_number      (burst_number),
    .burst_stop        (burst_stop),
    .burst_stop_taken  (burst_stop_taken),
    .burst_end         (burst_end),
    .burst_end_taken   (burst_end_taken),
    .write_valid       (write_valid),
    .write_start       (write_start),
    .write_beat        (write_beat),
    .write_idle        (write_idle),
    .write_burst       (write_burst),
    .write_first       (write_first),
    .write_number      (write_number),
    .write_data        (write_data),
    .training_read     (training_read),
    .training_address  (training_address),
    .corr_valid        (corr_valid),
    .corr_block        (corr_block),
    .corr_beat         (corr_beat),
    .corr_data         (corr_data),
    .busy              (ingress_busy)
  );

  bta_payload_buffer u_payload_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .write_valid  (write_valid),
    .write_start  (write_start),
    .write_beat   (write_beat),
    .write_idle   (write_idle),
    .write_burst  (write_burst),
    .write_first  (write_first),
    .write_number (write_number),
    .write_data   (write_data),
    .head_valid   (head_valid),
    .head_sob     (head_sob),
    .head_last    (head_last),
    .head_idle    (head_idle),
    .head_burst   (head_burst),
    .head_first   (head_first),
    .head_number  (head_number),
    .start_number (start_number),
    .numbers_held (numbers_held),
    .read_issue   (read_issue),
    .read_data    (buffer_data)
  );

  bta_training_store u_training_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .corr_read      (training_read),
    .corr_address   (training_address),
    .commit_read    (cm_rd_en),
    .commit_address (cm_rd_addr),
    .port_enable    (br_trn_en),
    .port_write     (br_trn_we),
    .port_macro     (br_trn_macro),
    .port_address   (br_trn_addr),
    .port_wdata     (br_trn_wdata),
    .port_rdata     (br_trn_rdata),
    .read_data      (training_data)
  );

  bta_burst_control u_burst_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .enable            (br_enable),
    .delay_limit       (br_delay_limit),
    .flush             (br_flush),
    .commit_valid      (fit_commit_valid),
    .preamble_claim    (preamble_claim),
    .preamble_beat     (training_read),
    .ingress_busy      (ingress_busy),
    .burst_start       (burst_start),
    .burst_start_taken (burst_start_taken),
    .burst_number      (burst_number),
    .burst_stop        (burst_stop),
    .burst_stop_taken  (burst_stop_taken),
    .burst_end         (burst_end),
    .burst_end_taken   (burst_end_taken),
    .head_valid        (head_valid),
    .head_sob          (head_sob),
    .head_last         (head_last),
    .head_idle         (head_idle),
    .head_burst        (head_burst),
    .head_first        (head_first),
    .head_number       (head_number),
    .start_number      (start_number),
    .read_issue        (read_issue),
    .iss_valid         (iss_valid),
    .iss_sob           (iss_sob),
    .iss_last          (iss_last),
    .iss_rotate        (iss_rotate),
    .start_delay       (start_delay),
    .iss_burst         (iss_burst),
    .iss_first         (iss_first),
    .sel_valid         (sel_valid),
    .sel_corr          (sel_corr),
    .slope_valid       (slope_valid),
    .slope_dc          (slope_dc),
    .quality_valid     (quality_valid),
    .quality           (quality),
    .fit_abort         (fit_abort),
    .desc_valid        (desc_valid),
    .desc_tag          (desc_tag),
    .desc_apply        (desc_apply),
    .desc_pop          (desc_pop),
    .res_ready         (res_ready),
    .res_push          (res_push),
    .res_data          (res_data),
    .stopped           (st_stopped),
    .ev_no_descriptor  (ev_no_descriptor),
    .ev_dropped        (ev_dropped),
    .ev_no_commit      (ev_no_commit),
    .ev_clamped        (ev_clamped)
  );

  // Lanes
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    assign lane_table_enable[j] = br_tbl_en && br_tbl_lanes[j];
    assign corr_mask[j] = training_data[17*j+16];

    // The lanes' own valid outputs are left open, since the centre pipelines carry the flags
    /* verilator lint_off PINCONNECTEMPTY */
    bta_lane #(
      .LANE (j)
    ) u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .iss_valid   (iss_valid),
      .iss_last    (iss_last),
      .iss_rotate  (iss_rotate),
      .start_delay (start_delay),
      .sel_valid   (sel_valid),
      .sel_corr    (sel_corr),
      .corr_x      (corr_data[16*j+15:16*j]),
      .corr_t      (training_data[17*j+15:17*j]),
      .buf_x       (buffer_data[16*j+15:16*j]),
      .tbl_en      (lane_table_enable[j]),
      .tbl_we      (br_tbl_we),
      .tbl_addr    (br_tbl_addr),
      .tbl_wdata   (br_tbl_wdata),
      .tbl_rdata   (lane_table_rdata[j]),
      .cv_valid    (),
      .cv_theta    (cv_theta[j]),
      .cv_mag      (cv_mag[j]),
      .rot_valid   (),
      .rot_data    (rot_data[j])
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign ifft_data[16*j+15:16*j] = rot_data[j];
  end

  // Return the table word of the lane read. Every other lane gives zero.
  always_comb begin
    br_tbl_rdata = 32'd0;
    for (int j = 0; j < LANES; j++) begin
      br_tbl_rdata = br_tbl_rdata | lane_table_rdata[j];
    end
  end

  // Carry the beat position and mask alongside the correlator
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < LANE_CORR_LATENCY; stage++) begin
        info_valid[stage] <= 1'b0;
      end
    end else begin
      info_valid[0] <= corr_valid;
      for (int stage = 1; stage < LANE_CORR_LATENCY; stage++) begin
        info_valid[stage] <= info_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    info_block[0] <= corr_block;
    info_beat[0] <= corr_beat;
    info_mask[0] <= corr_mask;
    for (int stage = 1; stage < LANE_CORR_LATENCY; stage++) begin
      info_block[stage] <= info_block[stage-1];
      info_beat[stage] <= info_beat[stage-1];
      info_mask[stage] <= info_mask[stage-1];
    end
  end

  // Register the lanes' phases at the centre
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pv_valid <= 1'b0;
    end else begin
      pv_valid <= info_valid[LANE_CORR_LATENCY-1];
    end
  end

  always_ff @(posedge clk) begin
    pv_block <= info_block[LANE_CORR_LATENCY-1];
    pv_beat <= info_beat[LANE_CORR_LATENCY-1];
    pv_mask <= info_mask[LANE_CORR_LATENCY-1];
    for (int j = 0; j < LANES; j++) begin
      pv_theta[12*j+:12] <= cv_theta[j];
      pv_mag[13*j+:13] <= cv_mag[j];
    end
  end

  // Slope fit and commit
  bta_slope_fit u_slope_fit (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .pv_valid         (pv_valid),
    .pv_block         (pv_block),
    .pv_beat          (pv_beat),
    .pv_theta         (pv_theta),
    .pv_mag           (pv_mag),
    .pv_mask          (pv_mask),
    .fit_abort        (fit_abort),
    .slope_valid      (slope_valid),
    .slope_dc         (slope_dc),
    .quality_valid    (quality_valid),
    .quality          (quality),
    .commit_start     (br_commit),
    .commit_busy      (fit_commit_busy),
    .commit_valid     (fit_commit_valid),
    .commit_refused   (fit_commit_refused),
    .commit_info      (fit_commit_info),
    .training_written (br_trn_en && br_trn_we),
    .cm_rd_en         (cm_rd_en),
    .cm_rd_addr       (cm_rd_addr),
    .cm_rd_data       (training_data)
  );

  // South flags, aligned with the lanes' output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      south_valid <= '0;
      south_sob <= '0;
    end else begin
      south_valid <= {south_valid[SOUTH_DELAY-2:0], iss_valid};
      south_sob <= {south_sob[SOUTH_DELAY-2:0], iss_sob & iss_valid};
    end
  end

  always_ff @(posedge clk) begin
    south_burst <= {south_burst[SOUTH_DELAY-2:0], iss_burst};
    south_first <= {south_first[SOUTH_DELAY-2:0], iss_first};
  end

  assign ifft_valid = south_valid[SOUTH_DELAY-1];
  assign ifft_sob = south_sob[SOUTH_DELAY-1];
  assign ifft_burst = south_burst[SOUTH_DELAY-1];
  assign ifft_first = south_first[SOUTH_DELAY-1];

endmodule
