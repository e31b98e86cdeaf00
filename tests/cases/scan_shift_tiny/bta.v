// Two-chain scan test netlist

module bta (clk_dsp, rst_dsp_n, clk_mac, rst_mac_n, clk_cfg, rst_cfg_n, scan_clk, test_mode, scan_en,
  scan_in, scan_out, fft_valid, fft_sob, fft_burst, fft_first, fft_data, ifft_valid, ifft_sob, ifft_burst,
  ifft_first, ifft_data, mac_desc_valid, mac_desc_ready, mac_desc_tag, mac_desc_apply, mac_res_valid,
  mac_res_ready, mac_res_tag, mac_res_int, mac_res_frac, mac_res_quality, mac_res_status, cfg_req, cfg_we,
  cfg_addr, cfg_wdata, cfg_ack, cfg_rdata);
  input clk_dsp;
  input rst_dsp_n;
  input clk_mac;
  input rst_mac_n;
  input clk_cfg;
  input rst_cfg_n;
  input scan_clk;
  input test_mode;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;
  input fft_valid;
  input fft_sob;
  input fft_burst;
  input fft_first;
  input [127:0] fft_data;
  output ifft_valid;
  output ifft_sob;
  output ifft_burst;
  output ifft_first;
  output [127:0] ifft_data;
  input mac_desc_valid;
  output mac_desc_ready;
  input [15:0] mac_desc_tag;
  input mac_desc_apply;
  output mac_res_valid;
  input mac_res_ready;
  output [15:0] mac_res_tag;
  output [7:0] mac_res_int;
  output [7:0] mac_res_frac;
  output [15:0] mac_res_quality;
  output [3:0] mac_res_status;
  input cfg_req;
  input cfg_we;
  input [11:0] cfg_addr;
  input [31:0] cfg_wdata;
  output cfg_ack;
  output [31:0] cfg_rdata;

  wire clk_root;
  wire clk_trunk;
  wire clk_leaf_a;
  wire clk_leaf_b;
  wire clk_leaf_c;
  wire clk_gated;
  wire [4:0] chain_a;
  wire [2:0] chain_b;
  wire [4:0] data_a;
  wire [2:0] data_b;

  assign scan_out[15:2] = 14'b0;
  assign ifft_valid = 1'b0;
  assign ifft_sob = 1'b0;
  assign ifft_burst = 1'b0;
  assign ifft_first = 1'b0;
  assign ifft_data = 128'b0;
  assign mac_desc_ready = 1'b0;
  assign mac_res_valid = 1'b0;
  assign mac_res_tag = 16'b0;
  assign mac_res_int = 8'b0;
  assign mac_res_frac = 8'b0;
  assign mac_res_quality = 16'b0;
  assign mac_res_status = 4'b0;
  assign cfg_ack = 1'b0;
  assign cfg_rdata = 32'b0;

  // Clock root mux and an uneven tree, so that neighbouring stages see the edge at different depths
  AO22x1_ASAP7_75t_L clock_mux (.A1(test_mode), .A2(scan_clk), .B1(data_b[0]), .B2(clk_dsp), .Y(clk_root));
  BUFx2_ASAP7_75t_SL clock_trunk (.A(clk_root), .Y(clk_trunk));
  BUFx4_ASAP7_75t_L clock_leaf_a (.A(clk_trunk), .Y(clk_leaf_a));
  BUFx2_ASAP7_75t_R clock_leaf_b0 (.A(clk_leaf_a), .Y(clk_leaf_c));
  BUFx2_ASAP7_75t_L clock_leaf_b1 (.A(clk_leaf_c), .Y(clk_leaf_b));
  ICGx1_ASAP7_75t_L clock_gate (.CLK(clk_trunk), .ENA(fft_valid), .SE(scan_en), .GCLK(clk_gated));

  // Functional data, unused in shift
  INVx1_ASAP7_75t_L data_inverter_0 (.A(test_mode), .Y(data_b[0]));
  assign data_a = fft_data[4:0];
  assign data_b[2:1] = fft_data[6:5];

  // Chain 0, five stages on alternating leaves
  SDFHx1_ASAP7_75t_L chain_a_0 (.CLK(clk_leaf_a), .D(data_a[0]), .SE(scan_en), .SI(scan_in[0]), .QN(chain_a[0]));
  SDFHx1_ASAP7_75t_L chain_a_1 (.CLK(clk_leaf_b), .D(data_a[1]), .SE(scan_en), .SI(chain_a[0]), .QN(chain_a[1]));
  SDFHx1_ASAP7_75t_L chain_a_2 (.CLK(clk_leaf_a), .D(data_a[2]), .SE(scan_en), .SI(chain_a[1]), .QN(chain_a[2]));
  SDFHx1_ASAP7_75t_L chain_a_3 (.CLK(clk_leaf_b), .D(data_a[3]), .SE(scan_en), .SI(chain_a[2]), .QN(chain_a[3]));
  SDFHx1_ASAP7_75t_L chain_a_4 (.CLK(clk_gated), .D(data_a[4]), .SE(scan_en), .SI(chain_a[3]), .QN(chain_a[4]));
  BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(chain_a[4]), .Y(scan_out[0]));

  // Chain 1, three stages behind the clock gate
  SDFHx1_ASAP7_75t_L chain_b_0 (.CLK(clk_gated), .D(data_b[0]), .SE(scan_en), .SI(scan_in[1]), .QN(chain_b[0]));
  SDFHx1_ASAP7_75t_L chain_b_1 (.CLK(clk_leaf_b), .D(data_b[1]), .SE(scan_en), .SI(chain_b[0]), .QN(chain_b[1]));
  SDFHx1_ASAP7_75t_L chain_b_2 (.CLK(clk_gated), .D(data_b[2]), .SE(scan_en), .SI(chain_b[1]), .QN(chain_b[2]));
  assign scan_out[1] = chain_b[2];
endmodule
