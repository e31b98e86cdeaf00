// Four-state reset testbench

`timescale 1ps / 1fs

module reset_x_tb;

  // Clock half periods
  localparam realtime DSP_HALF = 444.4445;
  localparam realtime MAC_HALF = 1607.51;
  localparam realtime CFG_HALF = 5000.0;
  localparam realtime SCAN_HALF = 5000.0;

  // Minimum reset lengths
  localparam realtime DSP_RESET = 80000.0;
  localparam realtime MAC_RESET = 20000.0;
  localparam realtime CFG_RESET = 80000.0;

  // Run after the last release, about 2250 clk_dsp cycles
  localparam realtime RUN_AFTER = 2000000.0;

  // Edges of a two-stage reset synchronizer
  localparam int SYNC_EDGES = 2;

  localparam int REPORT_LIMIT = 20;

  logic clk_dsp = 1'b0;
  logic clk_mac = 1'b0;
  logic clk_cfg = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_dsp_n = 1'b0;
  logic rst_mac_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic         fft_valid = 1'b0;
  logic         fft_sob = 1'b0;
  logic         fft_burst = 1'b0;
  logic         fft_first = 1'b0;
  logic [127:0] fft_data = '0;
  logic         mac_desc_valid = 1'b0;
  logic [15:0]  mac_desc_tag = '0;
  logic         mac_desc_apply = 1'b0;
  logic         mac_res_ready = 1'b0;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [11:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;

  wire [15:0]  scan_out;
  wire         ifft_valid;
  wire         ifft_sob;
  wire         ifft_burst;
  wire         ifft_first;
  wire [127:0] ifft_data;
  wire         mac_desc_ready;
  wire         mac_res_valid;
  wire [15:0]  mac_res_tag;
  wire [7:0]   mac_res_int;
  wire [7:0]   mac_res_frac;
  wire [15:0]  mac_res_quality;
  wire [3:0]   mac_res_status;
  wire         cfg_ack;
  wire [31:0]  cfg_rdata;

  bta dut (.*);

  // Free-running clocks
  always #(DSP_HALF) clk_dsp = ~clk_dsp;
  always #(MAC_HALF) clk_mac = ~clk_mac;
  always #(CFG_HALF) clk_cfg = ~clk_cfg;
  always #(SCAN_HALF) scan_clk = ~scan_clk;

  // Release each reset after its minimum length
  initial begin
    #(MAC_RESET);
    rst_mac_n = 1'b1;
    $display("reset_x: rst_mac_n released at %0.1f ns", $realtime / 1000.0);
  end

  initial begin
    #(DSP_RESET);
    rst_dsp_n = 1'b1;
    $display("reset_x: rst_dsp_n released at %0.1f ns", $realtime / 1000.0);
  end

  initial begin
    #(CFG_RESET);
    rst_cfg_n = 1'b1;
    $display("reset_x: rst_cfg_n released at %0.1f ns", $realtime / 1000.0);
  end

  int unknowns = 0;
  int dsp_samples = 0;
  int mac_samples = 0;
  int cfg_samples = 0;
  int scan_samples = 0;
  int mac_result_samples = 0;
  int south_beat_samples = 0;

  // Report one unknown sample
  task automatic flag(input string name, input string value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("reset_x: %s is %s at %0.3f ns", name, value, $realtime / 1000.0);
    end
  endtask

  // Count synchronizer edges after each release
  int dsp_edges = 0;
  int mac_edges = 0;
  int cfg_edges = 0;

  always @(posedge clk_dsp) begin
    if (rst_dsp_n && dsp_edges <= SYNC_EDGES) begin
      dsp_edges++;
    end
  end

  always @(posedge clk_mac) begin
    if (rst_mac_n && mac_edges <= SYNC_EDGES) begin
      mac_edges++;
    end
  end

  always @(posedge clk_cfg) begin
    if (rst_cfg_n && cfg_edges <= SYNC_EDGES) begin
      cfg_edges++;
    end
  end

  // Sample the clk_dsp outputs mid-cycle
  always @(negedge clk_dsp) begin
    if (dsp_edges >= SYNC_EDGES) begin
      dsp_samples++;
      if ($isunknown(ifft_valid)) flag("ifft_valid", $sformatf("%h", ifft_valid));
      if ($isunknown(ifft_sob)) flag("ifft_sob", $sformatf("%h", ifft_sob));
      if ($isunknown(ifft_burst)) flag("ifft_burst", $sformatf("%h", ifft_burst));
      if ($isunknown(ifft_first)) flag("ifft_first", $sformatf("%h", ifft_first));
      if (ifft_valid === 1'b1) begin
        south_beat_samples++;
        if ($isunknown(ifft_data)) flag("ifft_data", $sformatf("%h", ifft_data));
      end
    end
  end

  // Sample the clk_mac outputs mid-cycle
  always @(negedge clk_mac) begin
    if (mac_edges >= SYNC_EDGES) begin
      mac_samples++;
      if ($isunknown(mac_desc_ready)) flag("mac_desc_ready", $sformatf("%h", mac_desc_ready));
      if ($isunknown(mac_res_valid)) flag("mac_res_valid", $sformatf("%h", mac_res_valid));
      if (mac_res_valid === 1'b1) begin
        mac_result_samples++;
        if ($isunknown(mac_res_tag)) flag("mac_res_tag", $sformatf("%h", mac_res_tag));
        if ($isunknown(mac_res_int)) flag("mac_res_int", $sformatf("%h", mac_res_int));
        if ($isunknown(mac_res_frac)) flag("mac_res_frac", $sformatf("%h", mac_res_frac));
        if ($isunknown(mac_res_quality)) flag("mac_res_quality", $sformatf("%h", mac_res_quality));
        if ($isunknown(mac_res_status)) flag("mac_res_status", $sformatf("%h", mac_res_status));
      end
    end
  end

  // Sample the clk_cfg outputs mid-cycle
  always @(negedge clk_cfg) begin
    if (cfg_edges >= SYNC_EDGES) begin
      cfg_samples++;
      if ($isunknown(cfg_ack)) flag("cfg_ack", $sformatf("%h", cfg_ack));
      if (cfg_ack === 1'b1 && $isunknown(cfg_rdata)) flag("cfg_rdata", $sformatf("%h", cfg_rdata));
    end
  end

  // Sample scan_out once every domain is out of reset
  always @(negedge scan_clk) begin
    if (dsp_edges >= SYNC_EDGES && mac_edges >= SYNC_EDGES && cfg_edges >= SYNC_EDGES) begin
      scan_samples++;
      if ($isunknown(scan_out)) flag("scan_out", $sformatf("%h", scan_out));
    end
  end

  // Run, then summarize
  initial begin
    $display("reset_x: resets low for %0.0f, %0.0f and %0.0f ns (dsp, mac, cfg), inputs at 0",
             DSP_RESET / 1000.0, MAC_RESET / 1000.0, CFG_RESET / 1000.0);
    #(CFG_RESET + RUN_AFTER / 2.0);
    $display("reset_x: %0.0f ns, %0d unknown samples so far", $realtime / 1000.0, unknowns);
    #(RUN_AFTER / 2.0);
    $display("reset_x: samples dsp %0d, mac %0d, cfg %0d, scan %0d, results %0d, south beats %0d",
             dsp_samples, mac_samples, cfg_samples, scan_samples, mac_result_samples, south_beat_samples);
    if (dsp_samples == 0 || mac_samples == 0 || cfg_samples == 0 || scan_samples == 0) begin
      $display("reset_x: a domain was never sampled");
      unknowns++;
    end
    $display("reset_x: done, %0d unknown samples", unknowns);
    $finish;
  end

endmodule
