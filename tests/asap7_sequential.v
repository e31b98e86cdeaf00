// ASAP7 sequential cells for zero-delay simulation

// The kit's own models update their outputs through UDPs in the active
// region. A flop whose clock passes more buffers than its neighbour's then
// captures the neighbour's new value, and a chain loses bits. These models
// assign in the nonblocking region instead, with the kit's cell names and
// pins (RVT names, onto which the scan script maps every flavour).

`timescale 1ns / 10ps

`define RISING_QN(name) \
  module name (QN, D, CLK); \
    output reg QN; \
    input D, CLK; \
    always @(posedge CLK) QN <= ~D; \
  endmodule

`define FALLING_QN(name) \
  module name (QN, D, CLK); \
    output reg QN; \
    input D, CLK; \
    always @(negedge CLK) QN <= ~D; \
  endmodule

`define RISING_Q(name) \
  module name (Q, D, CLK); \
    output reg Q; \
    input D, CLK; \
    always @(posedge CLK) Q <= D; \
  endmodule

`define FALLING_Q(name) \
  module name (Q, D, CLK); \
    output reg Q; \
    input D, CLK; \
    always @(negedge CLK) Q <= D; \
  endmodule

`define SCAN_RISING(name) \
  module name (QN, D, SE, SI, CLK); \
    output reg QN; \
    input D, SE, SI, CLK; \
    always @(posedge CLK) QN <= ~(SE ? SI : D); \
  endmodule

`define SCAN_FALLING(name) \
  module name (QN, D, SE, SI, CLK); \
    output reg QN; \
    input D, SE, SI, CLK; \
    always @(negedge CLK) QN <= ~(SE ? SI : D); \
  endmodule

`define LATCH_HIGH(name) \
  module name (Q, D, CLK); \
    output reg Q; \
    input D, CLK; \
    always @(CLK or D) if (CLK) Q <= D; \
  endmodule

`define LATCH_LOW(name) \
  module name (Q, D, CLK); \
    output reg Q; \
    input D, CLK; \
    always @(CLK or D) if (!CLK) Q <= D; \
  endmodule

`define CLOCK_GATE(name) \
  module name (GCLK, ENA, SE, CLK); \
    output GCLK; \
    input ENA, SE, CLK; \
    reg enable; \
    always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE; \
    assign GCLK = CLK & enable; \
  endmodule

// Flip-flops
`RISING_QN(DFFHQNx1_ASAP7_75t_R)
`RISING_QN(DFFHQNx2_ASAP7_75t_R)
`RISING_QN(DFFHQNx3_ASAP7_75t_R)
`RISING_Q(DFFHQx4_ASAP7_75t_R)
`FALLING_QN(DFFLQNx1_ASAP7_75t_R)
`FALLING_QN(DFFLQNx2_ASAP7_75t_R)
`FALLING_QN(DFFLQNx3_ASAP7_75t_R)
`FALLING_Q(DFFLQx4_ASAP7_75t_R)

// Set and reset act at once, reset first
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) QN <= 1'b1;
    else if (!SETN) QN <= 1'b0;
    else QN <= ~D;
  end
endmodule

// Scan flip-flops
`SCAN_RISING(SDFHx1_ASAP7_75t_R)
`SCAN_RISING(SDFHx2_ASAP7_75t_R)
`SCAN_RISING(SDFHx3_ASAP7_75t_R)
`SCAN_RISING(SDFHx4_ASAP7_75t_R)
`SCAN_FALLING(SDFLx1_ASAP7_75t_R)
`SCAN_FALLING(SDFLx2_ASAP7_75t_R)
`SCAN_FALLING(SDFLx3_ASAP7_75t_R)
`SCAN_FALLING(SDFLx4_ASAP7_75t_R)

// Latches
`LATCH_HIGH(DHLx1_ASAP7_75t_R)
`LATCH_HIGH(DHLx2_ASAP7_75t_R)
`LATCH_HIGH(DHLx3_ASAP7_75t_R)
`LATCH_LOW(DLLx1_ASAP7_75t_R)
`LATCH_LOW(DLLx2_ASAP7_75t_R)
`LATCH_LOW(DLLx3_ASAP7_75t_R)

// Clock gates
`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_R)
