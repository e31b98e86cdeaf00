// MAC descriptor and result port

module bta_mac_port (
  input  logic        clk_mac,
  input  logic        mac_rst_n,
  input  logic        mac_rst_dsp_n,

  input  logic        mac_desc_valid,
  output logic        mac_desc_ready,
  input  logic [15:0] mac_desc_tag,
  input  logic        mac_desc_apply,

  output logic        mac_res_valid,
  input  logic        mac_res_ready,
  output logic [15:0] mac_res_tag,
  output logic [7:0]  mac_res_int,
  output logic [7:0]  mac_res_frac,
  output logic [15:0] mac_res_quality,
  output logic [3:0]  mac_res_status,

  input  logic        clk_dsp,
  input  logic        dsp_rst_n,
  input  logic        dsp_rst_mac_n,

  output logic        desc_valid,
  input  logic        desc_pop,
  output logic [15:0] desc_tag,
  output logic        desc_apply,
  input  logic        desc_flush,

  output logic        res_ready,
  input  logic        res_push,
  input  logic [51:0] res_data
);

  // Descriptors from clk_mac to clk_dsp
  bta_async_fifo #(
    .WIDTH         (17),
    .DEPTH         (8),
    .W_CLEAR_DELAY (2),
    .R_CLEAR_DELAY (16)
  ) u_descriptor_fifo (
    .wclk       (clk_mac),
    .wrst_n     (mac_rst_n),
    .wrst_far_n (mac_rst_dsp_n),
    .w_valid    (mac_desc_valid),
    .w_ready    (mac_desc_ready),
    .w_data     ({mac_desc_apply, mac_desc_tag}),
    .rclk       (clk_dsp),
    .rrst_n     (dsp_rst_n),
    .rrst_far_n (dsp_rst_mac_n),
    .r_valid    (desc_valid),
    .r_pop      (desc_pop),
    .r_data     ({desc_apply, desc_tag}),
    .r_flush    (desc_flush)
  );

  // Results from clk_dsp to clk_mac
  bta_async_fifo #(
    .WIDTH         (52),
    .DEPTH         (8),
    .W_CLEAR_DELAY (16),
    .R_CLEAR_DELAY (2)
  ) u_result_fifo (
    .wclk       (clk_dsp),
    .wrst_n     (dsp_rst_n),
    .wrst_far_n (dsp_rst_mac_n),
    .w_valid    (res_push),
    .w_ready    (res_ready),
    .w_data     (res_data),
    .rclk       (clk_mac),
    .rrst_n     (mac_rst_n),
    .rrst_far_n (mac_rst_dsp_n),
    .r_valid    (mac_res_valid),
    .r_pop      (mac_res_ready),
    .r_data     ({mac_res_tag, mac_res_int, mac_res_frac, mac_res_quality, mac_res_status}),
    .r_flush    (1'b0)
  );

endmodule
