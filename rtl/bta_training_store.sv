// Training store

module bta_training_store (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         corr_read,
  input  logic [5:0]   corr_address,

  input  logic         commit_read,
  input  logic [5:0]   commit_address,

  input  logic         port_enable,
  input  logic         port_write,
  input  logic [2:0]   port_macro,
  input  logic [5:0]   port_address,
  input  logic [27:0]  port_wdata,
  output logic [27:0]  port_rdata,

  output logic [139:0] read_data
);

  localparam int MACROS = 5;

  logic [5:0]  address;
  logic        any_read;
  logic [2:0]  last_macro;
  logic [27:0] macro_data [MACROS];

  // Register port first, then commit, then the correlator
  assign any_read = corr_read || commit_read;

  always_comb begin
    if (port_enable) begin
      address = port_address;
    end else if (commit_read) begin
      address = commit_address;
    end else begin
      address = corr_address;
    end
  end

  // One 140-bit word across five macros
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic select;

    assign select = port_enable && port_macro == 3'(m);

    bta_ram_1p_64x28 u_ram (
      .clk   (clk),
      .ce    (select || (!port_enable && any_read)),
      .we    (select && port_write),
      .addr  (address),
      .wdata (port_wdata),
      .rdata (macro_data[m])
    );

    assign read_data[28*m+27:28*m] = macro_data[m];
  end

  // Return the word of the macro last accessed by the register port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_macro <= 3'd0;
    end else if (port_enable) begin
      last_macro <= port_macro;
    end
  end

  always_comb begin
    port_rdata = macro_data[0];
    for (int m = 1; m < MACROS; m++) begin
      if (last_macro == 3'(m)) begin
        port_rdata = macro_data[m];
      end
    end
  end

endmodule
