// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 96;
  localparam int PROGRESS_CYCLES = 100;
  localparam realtime HALF_PERIOD = 5.0;

  logic         scan_clk = 1'b0;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  // Functional clocks
  logic         clk_dsp = 1'b0;
  logic         clk_mac = 1'b0;
  logic         clk_cfg = 1'b0;

  // Functional inputs held still
  logic         rst_dsp_n = 1'b1;
  logic         rst_mac_n = 1'b1;
  logic         rst_cfg_n = 1'b1;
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

  wire          ifft_valid;
  wire          ifft_sob;
  wire          ifft_burst;
  wire          ifft_first;
  wire [127:0]  ifft_data;
  wire          mac_desc_ready;
  wire          mac_res_valid;
  wire [15:0]   mac_res_tag;
  wire [7:0]    mac_res_int;
  wire [7:0]    mac_res_frac;
  wire [15:0]   mac_res_quality;
  wire [3:0]    mac_res_status;
  wire          cfg_ack;
  wire [31:0]   cfg_rdata;

  bta dut (.*);

  // Run the functional clocks at their own periods
  // The root muxes select scan_clk while test_mode is high, so any edge of
  // these clocks that reaches a flop corrupts the shift.
  always #0.444444 clk_dsp = ~clk_dsp;
  always #1.60751 clk_mac = ~clk_mac;
  always #5.0 clk_cfg = ~clk_cfg;

  int length [CHAINS];
  logic inverted [CHAINS];
  logic [31:0] lfsr [CHAINS];
  logic [CHAINS-1:0] history [$];
  int matched [CHAINS];
  int errors = 0;
  int listed = 0;
  int longest = 0;
  int cycles;
  int source;
  int given;
  logic [CHAINS-1:0] sent;

  function automatic string polarity(input logic complement);
    return complement ? ", inverted" : ", not inverted";
  endfunction

  // Step a 32-bit Galois LFSR
  function automatic logic [31:0] step(input logic [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? 32'hA3000000 : 32'h0);
  endfunction

  initial begin
    // Read the chain lengths
    // Every SDFH has only QN, so a chain of odd length gives back the complement.
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      inverted[chain] = 1'b0;
      matched[chain] = 0;
      lfsr[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
      if ($value$plusargs($sformatf("length%0d=%%d", chain), given)) begin
        length[chain] = given;
        inverted[chain] = given % 2;
        listed++;
        if (given > longest) begin
          longest = given;
        end
      end
    end
    if (listed == 0) begin
      $display("scan_shift: no chain lengths given");
      $display("scan_shift: done, 1 errors");
      $finish;
    end
    cycles = longest + PATTERN_BITS;
    $display("scan_shift: %0d chains, longest %0d, shifting %0d cycles", listed, longest, cycles);
    $fflush;

    // Shift, driving on the falling edge and sampling before the next rising one
    #(HALF_PERIOD);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = step(lfsr[chain]);
      end
      history.push_back(scan_in);
      #(HALF_PERIOD);
      scan_clk = 1'b1;
      #(HALF_PERIOD);
      scan_clk = 1'b0;

      // Compare each chain once its first bit can have come through
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] == 0 || cycle < length[chain] - 1) begin
          continue;
        end
        source = cycle - length[chain] + 1;
        sent = history[source];
        if ($isunknown(scan_out[chain]) || (scan_out[chain] ^ sent[chain]) != inverted[chain]) begin
          errors++;
          if (errors <= 20) begin
            $display("scan_shift: chain %0d gives %b in cycle %0d, bit %0d was %b%s", chain,
                     scan_out[chain], cycle, source, sent[chain], polarity(inverted[chain]));
          end
        end else begin
          matched[chain]++;
        end
      end

      if ((cycle + 1) % PROGRESS_CYCLES == 0) begin
        $display("scan_shift: %0d of %0d cycles, %0d errors", cycle + 1, cycles, errors);
        $fflush;
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > 0) begin
        $display("scan_shift: chain %0d, %0d stages, %0d of %0d bits back%s", chain, length[chain],
                 matched[chain], cycles - length[chain] + 1, polarity(inverted[chain]));
      end
    end
    $display("scan_shift: done, %0d errors", errors);
    $finish;
  end

endmodule
