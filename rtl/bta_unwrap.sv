// Phase unwrap

module bta_unwrap (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         fit_abort,

  input  logic         pv_valid,
  input  logic         pv_block,
  input  logic [4:0]   pv_beat,
  input  logic [95:0]  pv_theta,
  input  logic [103:0] pv_mag,
  input  logic [7:0]   pv_mask,

  output logic         uw_valid,
  output logic         uw_block,
  output logic [4:0]   uw_beat,
  output logic [159:0] uw_phase,
  output logic [15:0]  uw_mag_sum
);

  // Pack the lane registers, since synthesis infers unpacked arrays as
  // memories and names the bits of their merged words unlike the RTL. The
  // typedef keeps each packed difference signed.
  typedef logic signed [12:0] difference_t;

  logic               clk_predict;
  logic               clk_turn;
  logic               clk_count;

  logic [11:0]        theta [8];
  logic [7:0]         use_bin;
  logic               restart;

  logic signed [14:0] step;
  logic               have_last;
  logic [11:0]        last_theta;
  logic [5:0]         gap_carry;

  logic signed [14:0] step_now;
  logic               have_now;
  logic [5:0]         gap_now;


  logic [11:0]        source_theta [8];
  logic [2:0]         lead_gap [8];
  logic [7:0]         carried;
  logic               any_use;
  logic [11:0]        final_theta;
  logic [2:0]         trailing;

  logic               predict_valid;
  logic               predict_block;
  logic [4:0]         predict_beat;
  logic [7:0]         predict_use;
  logic [95:0]        predict_theta;
  difference_t [7:0]  difference;
  logic [7:0][2:0]    lead;
  logic [7:0]         predict_carried;
  logic signed [20:0] predict_carry_product;
  logic signed [14:0] predict_step;
  logic [1:0][14:0]   predict_mag_halves;

  logic signed [22:0] gap_product [8];
  logic signed [22:0] offset [8];
  logic               turn_valid;
  logic               turn_block;
  logic [4:0]         turn_beat;
  logic [7:0]         turn_use;
  logic [95:0]        turn_theta;
  logic [7:0][7:0]    turn;
  logic [15:0]        turn_mag_sum;

  logic [7:0]         turn_count;
  logic [7:0]         turn_base;
  logic [7:0]         prefix [4][8];

  // Clock gates, one for each stage
  bta_clock_gate u_gate_predict (
    .clk         (clk),
    .enable      (pv_valid),
    .test_enable (scan_en),
    .gclk        (clk_predict)
  );

  bta_clock_gate u_gate_turn (
    .clk         (clk),
    .enable      (predict_valid),
    .test_enable (scan_en),
    .gclk        (clk_turn)
  );

  bta_clock_gate u_gate_count (
    .clk         (clk),
    .enable      (turn_valid),
    .test_enable (scan_en),
    .gclk        (clk_count)
  );

  // Track beats, dropping all of them on an abort
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      predict_valid <= 1'b0;
      turn_valid <= 1'b0;
      uw_valid <= 1'b0;
    end else begin
      predict_valid <= pv_valid && !fit_abort;
      turn_valid <= predict_valid && !fit_abort;
      uw_valid <= turn_valid && !fit_abort;
    end
  end

  // Split the beat into lanes
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      theta[lane] = pv_theta[12*lane +: 12];
    end
  end

  assign use_bin = ~pv_mask;
  assign restart = (pv_beat == 5'd0);

  // Start every block with no previous bin and a zero step
  assign step_now = restart ? 15'sd0 : step;
  assign have_now = !restart && have_last;
  assign gap_now = restart ? 6'd0 : gap_carry;

  // Track the beat step and the carried gap products
  bta_unwrap_step u_step (
    .clk      (clk_predict),
    .restart  (restart),
    .pv_theta (pv_theta),
    .pv_mask  (pv_mask),
    .step     (step)
  );

  bta_unwrap_gap u_gap (
    .clk                   (clk_predict),
    .restart               (restart),
    .pv_mag                (pv_mag),
    .pv_mask               (pv_mask),
    .step                  (step),
    .gap_carry             (gap_carry),
    .predict_carry_product (predict_carry_product),
    .predict_mag_halves    (predict_mag_halves)
  );

  // Find each bin's previous unmasked bin and the gap to it
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      source_theta[lane] = have_now ? last_theta : 12'd0;
      lead_gap[lane] = have_now ? 3'(lane) : 3'd0;
      carried[lane] = have_now;
      for (int earlier = 0; earlier < lane; earlier++) begin
        if (use_bin[earlier]) begin
          source_theta[lane] = theta[earlier];
          lead_gap[lane] = 3'(lane - earlier - 1);
          carried[lane] = 1'b0;
        end
      end
    end
  end

  // Find the beat's last unmasked bin
  always_comb begin
    any_use = 1'b0;
    final_theta = last_theta;
    trailing = 3'd0;
    for (int lane = 0; lane < 8; lane++) begin
      if (use_bin[lane]) begin
        any_use = 1'b1;
        final_theta = theta[lane];
        trailing = 3'(7 - lane);
      end
    end
  end

  // Update the block state and register the predictions
  always_ff @(posedge clk_predict) begin
    have_last <= have_now || any_use;
    last_theta <= final_theta;
    gap_carry <= any_use ? 6'(trailing) : (gap_now > 6'd55 ? 6'd63 : gap_now + 6'd8);

    for (int lane = 0; lane < 8; lane++) begin
      difference[lane] <= $signed(13'(theta[lane]) - 13'(source_theta[lane]));
      lead[lane] <= lead_gap[lane];
    end
    predict_carried <= carried;
    predict_step <= step_now;
    predict_use <= use_bin;
    predict_theta <= pv_theta;
    predict_block <= pv_block;
    predict_beat <= pv_beat;
  end

  // Only u[19:12] needs unwrapping, since u[11:0] always equals theta. The turn
  // step -floor((8 r - g p + 16387) / 2^15) is the wrap of r - q with q's rounding folded in.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      gap_product[lane] = 23'($signed({1'b0, lead[lane]}) * predict_step) + (predict_carried[lane] ? 23'(predict_carry_product) : 23'sd0);
      offset[lane] = (23'(difference[lane]) <<< 3) + 23'sd16387 - gap_product[lane];
    end
  end

  always_ff @(posedge clk_turn) begin
    for (int lane = 0; lane < 8; lane++) begin
      turn[lane] <= predict_use[lane] ? -offset[lane][22:15] : 8'd0;
    end
    turn_use <= predict_use;
    turn_theta <= predict_theta;
    turn_block <= predict_block;
    turn_beat <= predict_beat;
    turn_mag_sum <= 16'(predict_mag_halves[1]) + 16'(predict_mag_halves[0]);
  end

  // Add up the turn steps across the beat (Sklansky prefix)
  assign turn_base = (turn_beat == 5'd0) ? 8'd0 : turn_count;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      prefix[0][lane] = turn[lane];
    end
    prefix[0][0] = turn_base + turn[0];
    for (int level = 0; level < 3; level++) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (((lane >> level) & 1) == 1) begin
          prefix[level+1][lane] = prefix[level][lane] + prefix[level][(lane & ~((2 << level) - 1)) | ((1 << level) - 1)];
        end else begin
          prefix[level+1][lane] = prefix[level][lane];
        end
      end
    end
  end

  // Accumulate the turn count, the unwrap's only recurrence
  always_ff @(posedge clk_count) begin
    turn_count <= prefix[3][7];
    for (int lane = 0; lane < 8; lane++) begin
      uw_phase[20*lane +: 20] <= turn_use[lane] ? {prefix[3][lane], turn_theta[12*lane +: 12]} : 20'd0;
    end
    uw_block <= turn_block;
    uw_beat <= turn_beat;
    uw_mag_sum <= turn_mag_sum;
  end

endmodule
