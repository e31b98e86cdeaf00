// Burst timing aligner testbench

module bta_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import bta_tb_pkg::*;

  // Clock periods and minimum reset lengths, in ns
  localparam real MAC_PERIOD = 3.21502;
  localparam real CFG_PERIOD = 10.0;
  localparam real SCAN_PERIOD = 10.0;
  localparam real DSP_RESET_NS = 80.0;
  localparam real MAC_RESET_NS = 20.0;
  localparam real CFG_RESET_NS = 80.0;

  // Registers
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h001;
  localparam logic [11:0] ERROR = 12'h002;
  localparam logic [11:0] DELAY_LIMIT = 12'h003;
  localparam logic [11:0] DROP_COUNT = 12'h004;
  localparam logic [11:0] COMMIT_INFO = 12'h005;
  localparam logic [11:0] ID = 12'h006;
  localparam logic [31:0] ID_VALUE = 32'h4254_4101;
  localparam logic [11:0] TRAINING_BASE = 12'h400;
  localparam logic [11:0] TABLE_ALL_BASE = 12'h700;
  localparam logic [11:0] TABLE_BASE = 12'h800;

  // A write to this unmapped address in a case configuration marks a pause: the writes after it
  // are applied once as many north beats as its data have been sent
  localparam logic [11:0] PAUSE_MARK = 12'h3FF;

  // Status and error bits
  localparam int STOPPED = 0;
  localparam int COMMIT_BUSY = 1;
  localparam int COMMIT_VALID = 2;
  localparam int ACCESS_REFUSED = 0;
  localparam int NO_DESCRIPTOR = 1;
  localparam int RESULT_DROPPED = 2;
  localparam int NO_COMMIT = 3;
  localparam int ENABLE_REFUSED = 5;

  // Result status codes
  localparam logic [3:0] STATUS_NO_DESCRIPTOR = 4'b0001;
  localparam logic [3:0] STATUS_ABORTED = 4'b0010;
  localparam logic [3:0] STATUS_NO_COMMIT = 4'b0100;
  localparam logic [3:0] STATUS_DROPPED = 4'b1000;
  localparam logic [3:0] STATUS_RESET = 4'b0011;

  // Case file sizes
  localparam int MAX_NORTH = 65536;
  localparam int MAX_SOUTH = 65536;
  localparam int MAX_DESC = 4096;
  localparam int MAX_CONFIG = 8192;
  localparam int MAX_RESULTS = 4096;
  localparam int MAX_EXPECT = 1024;

  // Block classes of the bench's own model
  localparam int DROPPED = 0;
  localparam int PREAMBLE = 1;
  localparam int PAYLOAD = 2;
  localparam int IDLE = 3;

  // Block contents
  localparam int PREAMBLE_0 = 0;
  localparam int PREAMBLE_1 = 1;
  localparam int RANDOM = 2;
  localparam int LOUD_PREAMBLE_0 = 3;
  localparam int LOUD_PREAMBLE_1 = 4;

  // Reset sets
  localparam int RESET_DSP = 1;
  localparam int RESET_MAC = 2;
  localparam int RESET_CFG = 4;

  // Ports
  logic clk_dsp = 1'b0;
  logic clk_mac = 1'b0;
  logic clk_cfg = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_dsp_n = 1'b0;
  logic rst_mac_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 16'h0;
  logic [15:0] scan_out;
  logic fft_valid = 1'b0;
  logic fft_sob = 1'b0;
  logic fft_burst = 1'b0;
  logic fft_first = 1'b0;
  logic [127:0] fft_data = 128'h0;
  logic ifft_valid;
  logic ifft_sob;
  logic ifft_burst;
  logic ifft_first;
  logic [127:0] ifft_data;
  logic mac_desc_valid = 1'b0;
  logic mac_desc_ready;
  logic [15:0] mac_desc_tag = 16'h0;
  logic mac_desc_apply = 1'b0;
  logic mac_res_valid;
  logic mac_res_ready = 1'b0;
  logic [15:0] mac_res_tag;
  logic [7:0] mac_res_int;
  logic [7:0] mac_res_frac;
  logic [15:0] mac_res_quality;
  logic [3:0] mac_res_status;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [11:0] cfg_addr = 12'h0;
  logic [31:0] cfg_wdata = 32'h0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

  bta dut (
    .clk_dsp         (clk_dsp),
    .rst_dsp_n       (rst_dsp_n),
    .clk_mac         (clk_mac),
    .rst_mac_n       (rst_mac_n),
    .clk_cfg         (clk_cfg),
    .rst_cfg_n       (rst_cfg_n),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .fft_valid       (fft_valid),
    .fft_sob         (fft_sob),
    .fft_burst       (fft_burst),
    .fft_first       (fft_first),
    .fft_data        (fft_data),
    .ifft_valid      (ifft_valid),
    .ifft_sob        (ifft_sob),
    .ifft_burst      (ifft_burst),
    .ifft_first      (ifft_first),
    .ifft_data       (ifft_data),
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
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata)
  );

  // ---------------------------------------------------------------------------
  // Run control

  string test_name = "workload";
  string case_names = "";
  int seed = 1;
  real dsp_period = 0.888889;
  real dsp_phase = 0.0;
  real mac_phase = 0.0;
  real cfg_phase = 0.0;
  real scan_phase = 0.0;
  bit clocks_started = 1'b0;
  bit ports_live = 1'b0;
  bit failed = 1'b0;
  int watchdog_us = 200;
  logic [31:0] prng_state = 32'h1;

  // Loop bounds are variables, so the simulator keeps the bench's loops rolled up
  int lane_count = 8;
  int beat_count = 32;
  int block_count = 2;
  int macro_count = 5;
  int cordic_iterations = 12;

  task automatic report_failure(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s: %s", test_name, message);
    end
    $finish;
  endtask

  // Stop the calling process too, so that nothing prints after the failure
  task automatic fail(input string message);
    report_failure(message);
    wait (1'b0);
  endtask

  function automatic logic [31:0] random32();
    prng_state = prng_state ^ (prng_state << 13);
    prng_state = prng_state ^ (prng_state >> 17);
    prng_state = prng_state ^ (prng_state << 5);
    return prng_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic logic [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks

  // Schedule every edge from its ideal time, so the mean period is exact at 1 ps resolution
  initial begin : dsp_clock
    real edge_time;
    wait (clocks_started);
    edge_time = dsp_phase;
    forever begin
      #(edge_time - $realtime);
      clk_dsp = ~clk_dsp;
      edge_time = edge_time + dsp_period / 2.0;
    end
  end

  initial begin : mac_clock
    real edge_time;
    wait (clocks_started);
    edge_time = mac_phase;
    forever begin
      #(edge_time - $realtime);
      clk_mac = ~clk_mac;
      edge_time = edge_time + MAC_PERIOD / 2.0;
    end
  end

  initial begin : cfg_clock
    real edge_time;
    wait (clocks_started);
    edge_time = cfg_phase;
    forever begin
      #(edge_time - $realtime);
      clk_cfg = ~clk_cfg;
      edge_time = edge_time + CFG_PERIOD / 2.0;
    end
  end

  initial begin : scan_clock
    real edge_time;
    wait (clocks_started);
    edge_time = scan_phase;
    forever begin
      #(edge_time - $realtime);
      scan_clk = ~scan_clk;
      edge_time = edge_time + SCAN_PERIOD / 2.0;
    end
  end

  initial begin : watchdog
    wait (clocks_started);
    #(real'(watchdog_us) * 1000.0);
    fail($sformatf("watchdog, the run did not end within %0d us of simulated time", watchdog_us));
  end

  // ---------------------------------------------------------------------------
  // Cycle and reset counters

  longint dsp_cycle = 0;
  realtime last_mac_edge = 0.0;
  int dsp_reset_cycles = 0;
  int mac_reset_cycles = 0;
  int mac_dsp_reset_cycles = 0;
  int cfg_reset_cycles = 0;
  int cfg_quiet_cycles = 0;
  int cfg_edges_after_dsp_release = 0;
  int mac_quiet_cycles = 0;

  always @(posedge clk_dsp) begin
    dsp_cycle <= dsp_cycle + 1;
    dsp_reset_cycles <= rst_dsp_n ? 0 : dsp_reset_cycles + 1;
  end

  always @(posedge clk_mac) begin
    last_mac_edge = $realtime;
    mac_reset_cycles <= rst_mac_n ? 0 : mac_reset_cycles + 1;
    mac_dsp_reset_cycles <= rst_dsp_n ? 0 : mac_dsp_reset_cycles + 1;
    mac_quiet_cycles <= (rst_mac_n && rst_dsp_n) ? mac_quiet_cycles + 1 : 0;
  end

  always @(posedge clk_cfg) begin
    cfg_reset_cycles <= rst_cfg_n ? 0 : cfg_reset_cycles + 1;
    cfg_quiet_cycles <= rst_cfg_n ? cfg_quiet_cycles + 1 : 0;
    cfg_edges_after_dsp_release <= rst_dsp_n ? cfg_edges_after_dsp_release + 1 : 0;
  end

  // Start the output monitors once the first reset has taken effect. Each
  // domain's internal reset follows its pin by up to three cycles, and the
  // outputs are undefined from power-up until then.
  bit dsp_defined = 1'b0;
  bit mac_defined = 1'b0;

  always @(posedge clk_dsp) begin
    if (dsp_reset_cycles >= 4) begin
      dsp_defined <= 1'b1;
    end
  end

  always @(posedge clk_mac) begin
    if (mac_reset_cycles >= 3 && mac_dsp_reset_cycles >= 3) begin
      mac_defined <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Port rules

  // Confirm assertions are compiled in, since a build without them passes silently
  bit assertions_live = 1'b0;
  initial begin
    assert (1'b0) else assertions_live = 1'b1;
  end

  south_sob_with_valid: assert property (@(posedge clk_dsp) disable iff (!ports_live)
    ifft_sob |-> ifft_valid)
    else report_failure("ifft_sob high without ifft_valid");

  south_quiet_in_reset: assert property (@(posedge clk_dsp)
    dsp_reset_cycles >= 4 |-> !ifft_valid)
    else report_failure("ifft_valid high while rst_dsp_n has been low for four clk_dsp cycles");

  mac_quiet_in_reset: assert property (@(posedge clk_mac)
    (mac_reset_cycles >= 3 || mac_dsp_reset_cycles >= 3) |-> !mac_res_valid && !mac_desc_ready)
    else report_failure("mac_res_valid or mac_desc_ready high three clk_mac cycles into rst_mac_n or rst_dsp_n");

  result_held: assert property (@(posedge clk_mac) disable iff (!ports_live || !rst_mac_n || !rst_dsp_n || mac_quiet_cycles < 4)
    mac_res_valid && !mac_res_ready && rst_mac_n && rst_dsp_n |=>
    mac_res_valid && $stable({mac_res_tag, mac_res_int, mac_res_frac, mac_res_quality, mac_res_status}))
    else report_failure("a result changed or vanished before it was taken");

  ack_one_cycle: assert property (@(posedge clk_cfg) disable iff (!ports_live)
    cfg_ack |=> !cfg_ack)
    else report_failure("cfg_ack high for two cycles");

  ack_only_on_request: assert property (@(posedge clk_cfg) disable iff (!ports_live || !rst_cfg_n || cfg_quiet_cycles < 4)
    cfg_ack |-> cfg_req)
    else report_failure("cfg_ack without cfg_req");

  ack_quiet_in_reset: assert property (@(posedge clk_cfg)
    cfg_reset_cycles >= 3 |-> !cfg_ack)
    else report_failure("cfg_ack high three clk_cfg cycles into rst_cfg_n");

  south_known: assert property (@(posedge clk_dsp) disable iff (!ports_live)
    !$isunknown({ifft_valid, ifft_sob, ifft_burst, ifft_first}))
    else report_failure("unknown value on a south control output");

  mac_known: assert property (@(posedge clk_mac) disable iff (!ports_live)
    !$isunknown({mac_desc_ready, mac_res_valid}))
    else report_failure("unknown value on a MAC control output");

  cfg_known: assert property (@(posedge clk_cfg) disable iff (!ports_live)
    !$isunknown(cfg_ack))
    else report_failure("unknown value on cfg_ack");

  // ---------------------------------------------------------------------------
  // North driver

  typedef struct {
    bit valid;
    bit sob;
    bit burst;
    bit first;
    logic [127:0] data;
    bit leaves;
    bit last_preamble;
    int block;
    int beat;
  } north_entry_t;

  north_entry_t north_queue[$];
  int north_beats_sent = 0;
  int north_gap_permille = 0;
  int north_gap_left = 0;
  int north_block_now = -1;
  int north_beat_now = -1;
  realtime north_edge_time = 0.0;
  logic north_leaves_now = 1'b0;
  longint north_leaving_sampled = 0;
  longint last_preamble_cycles[$];

  // Keep a noise source of its own, so that the hold model leaves the traffic's random choices unchanged
  bit north_hold_model = 1'b0;
  logic [31:0] noise_state = 32'h2545_F491;

  function automatic logic [31:0] noise32();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 17);
    noise_state = noise_state ^ (noise_state << 5);
    return noise_state;
  endfunction

  always @(negedge clk_dsp) begin : north_driver
    north_entry_t entry;
    bit send;
    logic [131:0] drive;
    bit leaves;
    send = 1'b0;
    if (north_queue.size() > 0) begin
      if (north_gap_left == 0 && north_gap_permille > 0 && north_queue[0].valid
          && random_below(1000) < north_gap_permille) begin
        north_gap_left = 1 + random_below(3);
      end
      if (north_gap_left > 0) begin
        north_gap_left--;
      end else begin
        send = 1'b1;
        entry = north_queue.pop_front();
      end
    end
    if (send && entry.valid) begin
      drive = {1'b1, entry.sob, entry.burst, entry.first, entry.data};
      leaves = entry.leaves;
      north_beats_sent++;
      north_edge_time = $realtime + dsp_period / 2.0;
      if (entry.last_preamble) begin
        last_preamble_cycles.push_back(dsp_cycle + 1);
      end
      if (entry.block >= 0) begin
        north_block_now = entry.block;
        north_beat_now = entry.beat;
        if (entry.beat == 0) begin
          model_block_start(entry.block, north_edge_time);
        end
        model_beat(north_edge_time);
      end
    end else begin
      // Drive noise on everything that valid qualifies
      drive = {1'b0, random32() % 2 == 1, random32() % 2 == 1, random32() % 2 == 1, random128()};
      leaves = 1'b0;
    end

    // Change the inputs a tenth of a period after the falling edge
    if (north_hold_model) begin
      #(dsp_period * 0.1);
    end
    {fft_valid, fft_sob, fft_burst, fft_first, fft_data} = drive;
    north_leaves_now = leaves;
  end

  // Hold the inputs a tenth of a period past the rising edge, then drive noise until the next beat. A register
  // that samples on the falling edge sees only the noise.
  always @(posedge clk_dsp) begin : north_hold
    logic [31:0] flags;
    if (north_hold_model) begin
      #(dsp_period * 0.1);
      flags = noise32();
      {fft_valid, fft_sob, fft_burst, fft_first} = flags[3:0];
      fft_data = {noise32(), noise32(), noise32(), noise32()};
    end
  end

  always @(posedge clk_dsp) begin
    if (fft_valid && north_leaves_now) begin
      north_leaving_sampled <= north_leaving_sampled + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // South monitor

  logic [130:0] south_expect[$];
  longint south_count = 0;
  longint south_checked = 0;
  longint first_payload_cycles[$];
  bit occupancy_check = 1'b0;
  longint occupancy_worst = 0;

  function automatic string describe_beat_difference(logic [130:0] expected, logic [130:0] got);
    string text;
    text = $sformatf("first/burst/sob expected %b%b%b got %b%b%b", expected[130], expected[129], expected[128],
                     got[130], got[129], got[128]);
    for (int lane = 0; lane < lane_count; lane++) begin
      if (expected[16 * lane +: 16] !== got[16 * lane +: 16]) begin
        text = {text, $sformatf(", lane %0d expected %h got %h", lane, expected[16 * lane +: 16], got[16 * lane +: 16])};
      end
    end
    return text;
  endfunction

  always @(negedge clk_dsp) begin : south_monitor
    logic [130:0] got;
    logic [130:0] expected;
    longint backlog;
    if (dsp_defined && ifft_valid === 1'b1) begin
      got = {ifft_first, ifft_burst, ifft_sob, ifft_data};
      if (south_expect.size() == 0) begin
        fail($sformatf("south beat %0d in cycle %0d was not expected (first/burst/sob %b%b%b, data %h)",
                       south_count, dsp_cycle, ifft_first, ifft_burst, ifft_sob, ifft_data));
      end
      expected = south_expect.pop_front();
      if (got !== expected) begin
        fail($sformatf("south beat %0d in cycle %0d: %s", south_count, dsp_cycle,
                       describe_beat_difference(expected, got)));
      end
      south_count++;
      south_checked++;
      if (ifft_sob && ifft_first) begin
        first_payload_cycles.push_back(dsp_cycle);
      end
    end
    if (occupancy_check) begin
      backlog = north_leaving_sampled - south_count;
      if (backlog > occupancy_worst) begin
        occupancy_worst = backlog;
      end
      if (backlog > 32) begin
        fail($sformatf("south port %0d beats behind the north port in cycle %0d, more than one block",
                       backlog, dsp_cycle));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // MAC descriptor driver

  typedef struct {
    logic [15:0] tag;
    bit apply;
    int release_beat;
    realtime edge_time;
  } desc_offer_t;

  typedef struct {
    logic [15:0] tag;
    bit apply;
    realtime accepted;
  } desc_entry_t;

  desc_offer_t desc_offers[$];
  desc_entry_t desc_fifo[$];
  desc_offer_t desc_current;
  bit desc_presenting = 1'b0;
  bit desc_moving = 1'b0;
  int desc_accepted_count = 0;
  int desc_moving_count = 0;
  realtime desc_moving_edge = 0.0;
  realtime desc_last_accepted = 0.0;

  always @(negedge clk_mac) begin : desc_driver
    // Record the word that moved on the edge just past
    if (desc_moving) begin
      desc_fifo.push_back('{desc_current.tag, desc_current.apply, last_mac_edge});
      desc_last_accepted = last_mac_edge;
      desc_accepted_count++;
      desc_moving = 1'b0;
      desc_presenting = 1'b0;
    end

    // Present the next descriptor once released
    if (!desc_presenting && desc_offers.size() > 0 && north_beats_sent >= desc_offers[0].release_beat
        && (desc_offers[0].edge_time == 0.0 || $realtime + MAC_PERIOD * 0.75 >= desc_offers[0].edge_time)) begin
      desc_current = desc_offers.pop_front();
      desc_presenting = 1'b1;
    end
    if (desc_presenting) begin
      mac_desc_valid = 1'b1;
      mac_desc_tag = desc_current.tag;
      mac_desc_apply = desc_current.apply;
    end else begin
      mac_desc_valid = 1'b0;
      mac_desc_tag = random32();
      mac_desc_apply = random32() % 2 == 1;
    end

    // Decide the transfer on the coming edge
    if (desc_presenting && mac_desc_ready === 1'b1) begin
      desc_moving = 1'b1;
      desc_moving_edge = $realtime + MAC_PERIOD / 2.0;
      desc_moving_count++;
    end else if (desc_presenting && desc_current.edge_time != 0.0) begin
      fail($sformatf("descriptor %h was not taken on its planned clk_mac edge at %0.3f ns", desc_current.tag,
                     desc_current.edge_time));
    end
  end

  // ---------------------------------------------------------------------------
  // MAC result monitor

  typedef struct {
    logic [51:0] value;
    logic [51:0] mask;
    bit optional;
    string what;
  } result_t;

  result_t result_expect[$];
  logic [51:0] result_got[$];
  logic [51:0] result_taken[$];
  int results_received = 0;
  int result_ready_mode = 0;
  realtime result_last_edge = 0.0;

  function automatic string describe_result(logic [51:0] value);
    return $sformatf("tag %h int %0d frac %0d quality %0d status %b", value[51:36], $signed(value[35:28]),
                     value[27:20], value[19:4], value[3:0]);
  endfunction

  function automatic int mandatory_results();
    int count;
    count = 0;
    foreach (result_expect[index]) begin
      if (!result_expect[index].optional) begin
        count++;
      end
    end
    return count;
  endfunction

  // Match results in order; one may arrive before the bench expects it, as for a burst seen while disabled
  task automatic match_results();
    result_t head;
    logic [51:0] got;
    while (result_got.size() > 0 && result_expect.size() > 0) begin
      head = result_expect[0];
      got = result_got[0];
      if (((got ^ head.value) & head.mask) == 52'h0) begin
        void'(result_expect.pop_front());
        result_taken.push_back(result_got.pop_front());
        results_received++;
      end else if (head.optional) begin
        void'(result_expect.pop_front());
      end else begin
        fail($sformatf("result %0d (%s): expected %s, got %s", results_received, head.what,
                       describe_result(head.value), describe_result(got)));
      end
    end
  endtask

  task automatic check_no_stray_result();
    if (result_got.size() > 0) begin
      fail($sformatf("result %0d was not expected: %s", results_received, describe_result(result_got[0])));
    end
  endtask

  always @(negedge clk_mac) begin : result_monitor
    bit ready;
    case (result_ready_mode)
      0: ready = 1'b1;
      1: ready = random_below(4) != 0;
      default: ready = 1'b0;
    endcase
    mac_res_ready = ready;
    if (ready && mac_defined && mac_res_valid === 1'b1) begin
      result_last_edge = $realtime + MAC_PERIOD / 2.0;
      result_got.push_back({mac_res_tag, mac_res_int, mac_res_frac, mac_res_quality, mac_res_status});
      match_results();
      if (result_got.size() > 4) begin
        check_no_stray_result();
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register port host

  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    int id;
  } cfg_request_t;

  cfg_request_t cfg_queue[$];
  cfg_request_t cfg_current;
  int cfg_next_id = 0;
  int cfg_done_id = -1;
  bit cfg_active = 1'b0;
  bit cfg_ack_seen = 1'b0;
  bit cfg_hold_in_reset = 1'b0;
  int cfg_wait = 0;
  int cfg_wait_limit = 0;
  int cfg_present_quiet = 0;
  int cfg_present_count = 0;
  realtime cfg_present_time = 0.0;
  int cfg_last_wait = 0;
  realtime cfg_done_time = 0.0;
  logic [31:0] cfg_captured = 32'h0;
  int cfg_ack_release_edges = 0;
  logic [31:0] cfg_result_data[int];
  bit cfg_result_acked[int];

  function automatic bit is_register(logic [11:0] address);
    return address <= ID;
  endfunction

  always @(negedge clk_cfg) begin : cfg_host
    // Complete the request acknowledged on the edge just past
    if (cfg_active && cfg_ack_seen) begin
      cfg_result_data[cfg_current.id] = cfg_captured;
      cfg_result_acked[cfg_current.id] = 1'b1;
      cfg_last_wait = cfg_wait;
      cfg_done_time = $realtime;
      cfg_done_id = cfg_current.id;
      cfg_active = 1'b0;
      cfg_ack_seen = 1'b0;
    end

    // Give up the request when the host itself is reset
    if (cfg_active && !rst_cfg_n && !cfg_hold_in_reset) begin
      cfg_result_data[cfg_current.id] = 32'h0;
      cfg_result_acked[cfg_current.id] = 1'b0;
      cfg_done_id = cfg_current.id;
      cfg_active = 1'b0;
    end

    // Watch for the acknowledge
    if (cfg_active) begin
      cfg_wait++;
      if (!rst_cfg_n || !rst_dsp_n) begin
        cfg_wait_limit = cfg_wait + 16;
      end
      if (cfg_ack === 1'b1) begin
        if (is_register(cfg_current.address) && cfg_present_quiet >= 4 && cfg_wait != 1) begin
          fail($sformatf("register %h acknowledged in cycle %0d of the request, not the second",
                         cfg_current.address, cfg_wait + 1));
        end
        cfg_ack_seen = 1'b1;
        cfg_captured = cfg_rdata;

        // Note the clk_cfg edge after the end of rst_dsp_n that launched the acknowledge, -1 while the pin is low
        cfg_ack_release_edges = rst_dsp_n ? cfg_edges_after_dsp_release : -1;
      end else if (cfg_wait > cfg_wait_limit) begin
        fail($sformatf("request to %h not acknowledged within %0d clk_cfg cycles", cfg_current.address,
                       cfg_wait_limit));
      end
    end

    // Present the next request, back to back when one is waiting
    if (!cfg_active) begin
      if (cfg_queue.size() > 0 && (rst_cfg_n || cfg_hold_in_reset)) begin
        cfg_current = cfg_queue.pop_front();
        cfg_req = 1'b1;
        cfg_we = cfg_current.write;
        cfg_addr = cfg_current.address;
        cfg_wdata = cfg_current.data;
        cfg_active = 1'b1;
        cfg_wait = 0;
        cfg_wait_limit = 12;
        cfg_present_quiet = cfg_quiet_cycles;
        cfg_present_time = $realtime;
        cfg_present_count++;
      end else begin
        cfg_req = 1'b0;
        cfg_we = random32() % 2 == 1;
        cfg_addr = random32();
        cfg_wdata = random32();
      end
    end
  end

  task automatic cfg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit acked);
    int id;
    id = cfg_next_id;
    cfg_next_id++;
    cfg_queue.push_back('{write, address, data, id});
    wait (cfg_done_id >= id);
    read_data = cfg_result_data[id];
    acked = cfg_result_acked[id];
    cfg_result_data.delete(id);
    cfg_result_acked.delete(id);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit acked;
    cfg_access(1'b1, address, data, unused, acked);
    if (!acked) begin
      fail($sformatf("write to %h was not acknowledged", address));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit acked;
    cfg_access(1'b0, address, 32'h0, data, acked);
    if (!acked) begin
      fail($sformatf("read of %h was not acknowledged", address));
    end
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                           input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (((data ^ expected) & mask) != 32'h0) begin
      fail($sformatf("%s: register %h read %h, expected %h under mask %h", what, address, data, expected, mask));
    end
  endtask

  // Queue requests together, so that the host presents each in the cycle after the previous acknowledge
  task automatic cfg_back_to_back(input cfg_request_t requests[$], output logic [31:0] read_data[$]);
    int first_id;
    first_id = cfg_next_id;
    foreach (requests[index]) begin
      requests[index].id = cfg_next_id;
      cfg_next_id++;
      cfg_queue.push_back(requests[index]);
    end
    wait (cfg_done_id >= cfg_next_id - 1);
    read_data.delete();
    for (int id = first_id; id < cfg_next_id; id++) begin
      if (!cfg_result_acked[id]) begin
        fail($sformatf("back-to-back request %0d to %h was not acknowledged", id - first_id,
                       requests[id - first_id].address));
      end
      read_data.push_back(cfg_result_data[id]);
      cfg_result_data.delete(id);
      cfg_result_acked.delete(id);
    end
  endtask

  task automatic wait_status(input int bit_index, input bit value, input string what);
    logic [31:0] data;
    for (int poll = 0; poll < 400; poll++) begin
      reg_read(STATUS, data);
      if (data[bit_index] == value) begin
        return;
      end
    end
    fail($sformatf("STATUS bit %0d did not become %0d (%s)", bit_index, value, what));
  endtask

  // ---------------------------------------------------------------------------
  // Bench model of ingress and burst control, for the directed runs


  typedef struct {
    bit burst;
    bit first;
    int content;
  } block_info_t;

  block_info_t block_info[$];
  logic [127:0] block_beats[$];
  logic [15:0] preamble_bin[2][32][8];
  bit training_masked[2][32][8];
  logic [31:0] table_word0[8];
  int expected_quality = 0;
  int expected_loud_quality = 0;
  int expected_unmasked[2];
  int expected_gap = 0;

  bit m_enabled = 1'b0;
  bit m_enable_uncertain = 1'b0;
  bit m_in_reset = 1'b0;
  bit m_release_window = 1'b0;
  bit m_commit_valid = 1'b0;
  bit m_running = 1'b0;
  int m_phase = 0;
  bit m_burst_active = 1'b0;
  bit m_deadline_done = 1'b0;
  bit m_commit_at_start = 1'b0;
  int m_burst_quality = 0;
  bit m_has_desc = 1'b0;
  desc_entry_t m_desc;
  int m_burst_beats = 0;
  int m_burst_number = 0;
  bit m_drop_flag = 1'b0;
  bit m_drop_open = 1'b0;
  realtime m_burst_start = 0.0;
  realtime m_deadline_time = 0.0;

  // Descriptor visibility: one clk_mac cycle and three clk_dsp cycles, plus one clk_dsp cycle for edge alignment
  function automatic real visible_after();
    return MAC_PERIOD + 4.0 * dsp_period;
  endfunction

  function automatic logic [127:0] rotate_beat(logic [127:0] data);
    logic [127:0] out;
    for (int lane = 0; lane < lane_count; lane++) begin
      out[16 * lane +: 16] = rotate_zero_delay(data[16 * lane +: 16], table_word0[lane], 10);
    end
    return out;
  endfunction

  task automatic model_push_result(input logic [15:0] tag, input logic [3:0] status, input int quality,
                                   input bit status2_open, input string what);
    result_t entry;
    logic [3:0] code;
    code = status | (m_drop_flag ? STATUS_DROPPED : 4'b0000);
    entry.value = {tag, 8'h00, 8'h00, quality[15:0], code};
    entry.mask = {52{1'b1}};
    if (status2_open) begin
      entry.mask[2] = 1'b0;
    end
    if (m_drop_open) begin
      entry.mask[3] = 1'b0;
      m_drop_open = 1'b0;
    end
    entry.optional = 1'b0;
    entry.what = what;
    result_expect.push_back(entry);
    m_drop_flag = 1'b0;
    match_results();
  endtask

  task automatic model_try_pair(input realtime when, input bit final_call);
    if (m_has_desc || desc_fifo.size() == 0) begin
      return;
    end
    if (desc_fifo[0].accepted <= when - visible_after()) begin
      m_desc = desc_fifo.pop_front();
      m_has_desc = 1'b1;
    end else if (final_call && desc_fifo[0].accepted <= when) begin
      fail($sformatf("bench error: descriptor %h accepted %0.3f ns before the deadline of burst %0d, inside the crossing time",
                     desc_fifo[0].tag, when - desc_fifo[0].accepted, m_burst_number));
    end
  endtask

  // A descriptor still on its way to the bench's record must not fall inside the crossing time either
  task automatic model_check_transfer(input realtime when);
    if (desc_moving && desc_fifo.size() == 0 && desc_moving_edge > when - visible_after() && desc_moving_edge <= when) begin
      fail($sformatf("bench error: descriptor %h moves %0.3f ns before the deadline of burst %0d, inside the crossing time",
                     desc_current.tag, when - desc_moving_edge, m_burst_number));
    end
  endtask

  task automatic model_end_burst(input realtime when);
    if (!m_burst_active) begin
      return;
    end
    if (!m_deadline_done) begin
      model_try_pair(when, 1'b1);
      if (!m_has_desc) model_check_transfer(when);
      if (m_has_desc) begin
        model_push_result(m_desc.tag, STATUS_ABORTED, 0, 1'b1,
                          $sformatf("burst %0d, aborted in its preamble", m_burst_number));
      end
    end
    m_burst_active = 1'b0;
    m_running = 1'b0;
  endtask

  task automatic model_deadline(input realtime when);
    logic [3:0] status;
    m_deadline_time = when;
    model_try_pair(when, 1'b1);
    if (!m_has_desc) model_check_transfer(when);
    m_deadline_done = 1'b1;
    if (m_running) begin
      status = (m_has_desc ? 4'b0000 : STATUS_NO_DESCRIPTOR) | (m_commit_at_start ? 4'b0000 : STATUS_NO_COMMIT);
      model_push_result(m_has_desc ? m_desc.tag : 16'h0000, status, m_commit_at_start ? m_burst_quality : 0, 1'b0,
                        $sformatf("burst %0d, complete", m_burst_number));
    end else begin
      if (m_has_desc) begin
        model_push_result(m_desc.tag, STATUS_ABORTED, 0, 1'b1,
                          $sformatf("burst %0d, seen while disabled", m_burst_number));
      end
      m_burst_active = 1'b0;
    end
  endtask

  task automatic model_block_start(input int block, input realtime when);
    block_info_t info;
    int klass;
    bit taken;
    bit first_payload;
    bit rotate;
    logic [127:0] data;
    info = block_info[block];
    if (m_release_window) begin
      fail($sformatf("bench error: block %0d starts within three clk_dsp cycles of the end of rst_dsp_n", block));
    end
    if (m_enable_uncertain) begin
      fail($sformatf("bench error: block %0d starts while the enable is changing", block));
    end
    taken = m_enabled && !m_in_reset;
    first_payload = 1'b0;
    klass = DROPPED;
    if (m_in_reset) begin
      klass = DROPPED;
    end else if (info.burst && info.first) begin
      model_end_burst(when);
      m_burst_number++;
      m_burst_active = 1'b1;
      m_running = taken;
      m_phase = 0;
      m_burst_beats = 0;
      m_deadline_done = 1'b0;
      m_commit_at_start = m_commit_valid;
      m_burst_quality = info.content == LOUD_PREAMBLE_0 ? expected_loud_quality : expected_quality;
      m_has_desc = 1'b0;
      m_burst_start = when;
      model_try_pair(when, 1'b0);
      klass = taken ? PREAMBLE : DROPPED;
    end else if (info.burst) begin
      if (m_running && taken) begin
        if (m_phase == 0) begin
          m_phase = 1;
          klass = PREAMBLE;
        end else begin
          klass = PAYLOAD;
          first_payload = m_phase == 1;
          m_phase = 2;
        end
      end else begin
        model_end_burst(when);
        klass = taken ? IDLE : DROPPED;
      end
    end else begin
      model_end_burst(when);
      klass = taken ? IDLE : DROPPED;
    end

    // Expect the block at the south port
    rotate = m_commit_at_start && (m_has_desc ? m_desc.apply : 1'b1);
    if (klass == PAYLOAD || klass == IDLE) begin
      for (int beat = 0; beat < beat_count; beat++) begin
        data = block_beats[32 * block + beat];
        if (klass == PAYLOAD && rotate) begin
          data = rotate_beat(data);
        end
        south_expect.push_back({first_payload, info.burst, beat == 0, data});
      end
    end
  endtask

  task automatic model_beat(input realtime when);
    if (m_burst_active && !m_deadline_done && !m_in_reset) begin
      m_burst_beats++;
      if (m_burst_beats == 64) begin
        model_deadline(when);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Directed traffic

  int blocks_made = 0;
  int next_tag = 16'h0100;

  function automatic int new_block(bit burst, bit first, int content);
    int block;
    logic [127:0] data;
    logic [15:0] bin;
    block = blocks_made;
    blocks_made++;
    block_info.push_back('{burst, first, content});
    for (int beat = 0; beat < beat_count; beat++) begin
      if (content == RANDOM) begin
        data = random128();
      end else if (content == LOUD_PREAMBLE_0 || content == LOUD_PREAMBLE_1) begin
        // Double I and Q, which keeps every product real and positive but doubles its magnitude
        for (int lane = 0; lane < lane_count; lane++) begin
          bin = preamble_bin[content - LOUD_PREAMBLE_0][beat][lane];
          data[16 * lane +: 16] = {bin[14:8], 1'b0, bin[6:0], 1'b0};
        end
      end else begin
        for (int lane = 0; lane < lane_count; lane++) begin
          data[16 * lane +: 16] = preamble_bin[content][beat][lane];
        end
      end
      block_beats.push_back(data);
    end
    return block;
  endfunction

  function automatic void queue_beats(int block, int first_beat, int last_beat);
    north_entry_t entry;
    for (int beat = first_beat; beat <= last_beat; beat++) begin
      entry.valid = 1'b1;
      entry.sob = beat == 0;
      entry.burst = block_info[block].burst;
      entry.first = block_info[block].first;
      entry.data = block_beats[32 * block + beat];
      entry.leaves = 1'b0;
      entry.last_preamble = 1'b0;
      entry.block = block;
      entry.beat = beat;
      north_queue.push_back(entry);
    end
  endfunction

  function automatic int queue_block(bit burst, bit first, int content);
    int block;
    block = new_block(burst, first, content);
    queue_beats(block, 0, 31);
    return block;
  endfunction

  // Queue a burst and return the number of its first block
  function automatic int queue_burst(int payload_blocks);
    int block;
    block = queue_block(1'b1, 1'b1, PREAMBLE_0);
    void'(queue_block(1'b1, 1'b0, PREAMBLE_1));
    for (int index = 0; index < payload_blocks; index++) begin
      void'(queue_block(1'b1, 1'b0, RANDOM));
    end
    return block;
  endfunction

  function automatic void queue_idle_blocks(int count);
    for (int index = 0; index < count; index++) begin
      void'(queue_block(1'b0, 1'b0, RANDOM));
    end
  endfunction

  // Queue valid beats without a sob past the end of a block, which ingress must drop
  function automatic void queue_extra_beats(bit burst, int count);
    north_entry_t entry;
    for (int index = 0; index < count; index++) begin
      entry.valid = 1'b1;
      entry.sob = 1'b0;
      entry.burst = burst;
      entry.first = 1'b0;
      entry.data = random128();
      entry.leaves = 1'b0;
      entry.last_preamble = 1'b0;
      entry.block = -1;
      entry.beat = 0;
      north_queue.push_back(entry);
    end
  endfunction

  function automatic int offer_descriptor(bit apply);
    int tag;
    tag = next_tag;
    next_tag++;
    desc_offers.push_back('{tag[15:0], apply, 0, 0.0});
    return tag;
  endfunction

  task automatic wait_beat(input int block, input int beat);
    int cycles;
    cycles = 0;
    while (north_block_now < block || (north_block_now == block && north_beat_now < beat)) begin
      @(negedge clk_dsp);
      cycles++;
      if (cycles > 20000) begin
        fail($sformatf("bench stalled waiting for beat %0d of block %0d", beat, block));
      end
    end
  endtask

  task automatic wait_north_sent();
    int cycles;
    cycles = 0;
    while (north_queue.size() > 0) begin
      @(negedge clk_dsp);
      cycles++;
      if (cycles > 50000) begin
        fail("bench stalled sending north beats");
      end
    end
  endtask

  task automatic wait_descriptors_taken(input int count);
    int cycles;
    cycles = 0;
    while (desc_accepted_count < count) begin
      @(negedge clk_mac);
      cycles++;
      if (cycles > 200) begin
        fail($sformatf("descriptor %0d not taken within 200 clk_mac cycles (mac_desc_ready stays low)", count));
      end
    end

    // Let the last one become visible, so a burst that starts next takes it at its first beat
    while ($realtime < desc_last_accepted + visible_after() + dsp_period) begin
      @(negedge clk_dsp);
    end
  endtask

  task automatic wait_drained(input string what);
    int cycles;
    cycles = 0;
    wait_north_sent();
    while (south_expect.size() > 0 || mandatory_results() > 0 || desc_presenting || desc_offers.size() > 0) begin
      @(negedge clk_dsp);
      cycles++;
      if (cycles > 20000) begin
        fail($sformatf("%s: still waiting after 20000 cycles for %0d south beats, %0d results and %0d descriptors",
                       what, south_expect.size(), mandatory_results(), desc_offers.size() + desc_presenting));
      end
    end
    repeat (8) @(negedge clk_mac);
    check_no_stray_result();
  endtask

  task automatic wait_dsp_cycles(input int count);
    repeat (count) @(negedge clk_dsp);
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  int reset_results_expected = 0;
  realtime dsp_released_at = 0.0;
  realtime mac_released_at = 0.0;
  realtime cfg_released_at = 0.0;

  task automatic dsp_reset_pulse(input real length_ns, input bit drop_pending);
    rst_dsp_n = 1'b0;
    m_in_reset = 1'b1;
    m_running = 1'b0;
    m_burst_active = 1'b0;
    m_commit_valid = 1'b0;
    m_drop_flag = 1'b0;
    if (drop_pending) begin
      foreach (result_expect[index]) begin
        result_expect[index].optional = 1'b1;
      end
    end
    fork
      begin
        repeat (5) @(posedge clk_dsp);
        south_expect.delete();
      end
    join_none
    #(length_ns);
    rst_dsp_n = 1'b1;
    dsp_released_at = $realtime;
    m_in_reset = 1'b0;
    m_release_window = 1'b1;
    desc_fifo.delete();
    model_push_result(16'h0000, STATUS_RESET, 0, 1'b0, "reset result");
    reset_results_expected++;
    repeat (3) @(posedge clk_dsp);
    m_release_window = 1'b0;
  endtask

  task automatic mac_reset_pulse(input real length_ns);
    rst_mac_n = 1'b0;
    #(length_ns);
    rst_mac_n = 1'b1;
    mac_released_at = $realtime;
    desc_fifo.delete();
  endtask

  task automatic cfg_reset_pulse(input real length_ns);
    rst_cfg_n = 1'b0;
    m_enable_uncertain = 1'b1;
    fork
      begin
        repeat (4) @(posedge clk_dsp);
        m_enabled = 1'b0;
        m_enable_uncertain = 1'b0;
      end
    join_none
    #(length_ns);
    rst_cfg_n = 1'b1;
    cfg_released_at = $realtime;
  endtask

  task automatic pulse_resets(input int reset_set, input bit drop_pending);
    fork
      if (reset_set & RESET_DSP) dsp_reset_pulse(DSP_RESET_NS, drop_pending);
      if (reset_set & RESET_MAC) mac_reset_pulse(MAC_RESET_NS);
      if (reset_set & RESET_CFG) cfg_reset_pulse(CFG_RESET_NS);
    join
    // Let the released enable change settle before any block starts
    if (reset_set & RESET_CFG) begin
      wait (!m_enable_uncertain);
    end
  endtask

  // Reset every domain, as at power-up, and wait for the reset result
  task automatic reset_all();
    fork
      dsp_reset_pulse(100.0, 1'b1);
      mac_reset_pulse(100.0);
      cfg_reset_pulse(100.0);
    join
    wait (!m_enable_uncertain);
    repeat (6) @(negedge clk_cfg);
    ports_live = 1'b1;
    wait_drained("reset result after reset of every domain");
  endtask

  // ---------------------------------------------------------------------------
  // Directed setup

  task automatic make_preamble();
    int xi;
    int xq;
    int theta;
    int magnitude;
    for (int block = 0; block < block_count; block++) begin
      for (int beat = 0; beat < beat_count; beat++) begin
        for (int lane = 0; lane < lane_count; lane++) begin
          // Keep |x|^2 at 1100 or more, where the CORDIC phase of a real product is exactly 0
          do begin
            xi = random_below(101) - 50;
            xq = random_below(101) - 50;
          end while (xi * xi + xq * xq < 1100);
          preamble_bin[block][beat][lane] = {xq[7:0], xi[7:0]};
          cordic(xi * xi + xq * xq, 0, cordic_iterations, theta, magnitude);
          if (theta != 0) begin
            fail("bench error: preamble bin with a nonzero correlator phase");
          end
        end
      end
    end
    for (int lane = 0; lane < lane_count; lane++) begin
      // Coefficients are multiples of 512, so the rotated output is the same at every COEF_WIDTH
      table_word0[lane] = {16'(512 * (40 - 4 * lane)), 16'(512 * (70 + 5 * lane))};
    end
  endtask

  // Mask the band edges and DC, plus a notch in block 1; the refused mask leaves one bin of block 0
  task automatic make_mask(input bit refused);
    int f;
    for (int block = 0; block < block_count; block++) begin
      for (int beat = 0; beat < beat_count; beat++) begin
        for (int lane = 0; lane < lane_count; lane++) begin
          f = bin_frequency(beat, lane);
          training_masked[block][beat][lane] = f >= 120 || f <= -120 || f == 0 || (block == 1 && f >= 40 && f <= 42);
          if (refused && block == 0) begin
            training_masked[block][beat][lane] = f != 17;
          end
        end
      end
    end
  endtask

  task automatic compute_expected_commit();
    logic [255:0] masked;
    int unmasked;
    int gap;
    longint magnitude_sum;
    longint loud_sum;
    longint reciprocal;
    longint mean;
    int theta;
    int magnitude;
    int xi;
    int xq;
    expected_gap = 0;
    magnitude_sum = 0;
    loud_sum = 0;
    for (int block = 0; block < block_count; block++) begin
      for (int beat = 0; beat < beat_count; beat++) begin
        for (int lane = 0; lane < lane_count; lane++) begin
          masked[8 * beat + lane] = training_masked[block][beat][lane];
          if (!training_masked[block][beat][lane]) begin
            xi = $signed(preamble_bin[block][beat][lane][7:0]);
            xq = $signed(preamble_bin[block][beat][lane][15:8]);
            cordic(xi * xi + xq * xq, 0, cordic_iterations, theta, magnitude);
            magnitude_sum += magnitude;
            cordic(2 * (xi * xi + xq * xq), 0, cordic_iterations, theta, magnitude);
            if (theta != 0) begin
              fail("bench error: doubled preamble bin with a nonzero correlator phase");
            end
            loud_sum += magnitude;
          end
        end
      end
      mask_summary(masked, unmasked, gap);
      expected_unmasked[block] = unmasked;
      if (gap > expected_gap) begin
        expected_gap = gap;
      end
    end

    // Every unmasked phase is 0, so V is 0 and quality is M * 2^14 / 1024, 16 times the mean magnitude
    reciprocal = round_divide(longint'(1) << 24, longint'(expected_unmasked[0] + expected_unmasked[1]));
    mean = (magnitude_sum * reciprocal) >> 24;
    expected_quality = int'((mean << 14) / 1024);
    if (expected_quality > 65535) begin
      expected_quality = 65535;
    end
    mean = (loud_sum * reciprocal) >> 24;
    expected_loud_quality = int'((mean << 14) / 1024);
    if (expected_loud_quality > 65535) begin
      expected_loud_quality = 65535;
    end
  endtask

  function automatic logic [139:0] training_beat(int block, int beat);
    logic [139:0] word;
    logic [7:0] xi;
    logic [7:0] xq;
    word = '0;
    for (int lane = 0; lane < lane_count; lane++) begin
      xi = preamble_bin[block][beat][lane][7:0];
      xq = preamble_bin[block][beat][lane][15:8];
      word[17 * lane +: 17] = {training_masked[block][beat][lane], -xq, xi};
    end
    return word;
  endfunction

  task automatic load_training(input int first_block, input int last_block);
    logic [139:0] word;
    logic [167:0] padded;
    for (int block = first_block; block <= last_block; block++) begin
      for (int beat = 0; beat < beat_count; beat++) begin
        word = training_beat(block, beat);
        padded = {28'h0, word};
        for (int macro = 0; macro < macro_count; macro++) begin
          reg_write(TRAINING_BASE + 12'(64 * macro + 32 * block + beat), {4'h0, padded[28 * macro +: 28]});
        end
      end
    end
  endtask

  task automatic load_tables();
    for (int lane = 0; lane < lane_count; lane++) begin
      reg_write(TABLE_BASE + 12'(256 * lane), table_word0[lane]);
    end
  endtask

  // Hold a read of ID through rst_cfg_n; it must complete within five clk_cfg cycles of the release
  task automatic read_id_through_cfg_reset();
    logic [31:0] data;
    bit acked;
    cfg_hold_in_reset = 1'b1;
    cfg_access(1'b0, ID, 32'h0, data, acked);
    cfg_hold_in_reset = 1'b0;
    if (!acked || data != ID_VALUE) begin
      fail($sformatf("read of ID held through rst_cfg_n returned %h", data));
    end
    if (cfg_done_time - cfg_released_at > 5.0 * CFG_PERIOD) begin
      fail($sformatf("read of ID held through rst_cfg_n completed %0.1f ns after the release",
                     cfg_done_time - cfg_released_at));
    end
  endtask

  // A descriptor offered through a reset must be taken within eight clk_mac cycles of its release
  task automatic check_descriptor_after(input int count, input realtime released, input string what);
    wait_descriptors_taken(count);
    if (desc_last_accepted - released > 8.0 * MAC_PERIOD) begin
      fail($sformatf("descriptor offered through %s taken %0.1f ns after its release", what,
                     desc_last_accepted - released));
    end
  endtask

  task automatic set_enable(input bit value);
    m_enable_uncertain = 1'b1;
    reg_write(CTRL, {31'h0, value});
    repeat (6) @(posedge clk_dsp);
    m_enabled = value;
    m_enable_uncertain = 1'b0;
  endtask

  task automatic commit_training(input bit expect_refused);
    logic [31:0] info;
    reg_write(CTRL, 32'h2);
    wait_status(COMMIT_BUSY, 1'b0, "commit end");
    reg_check(STATUS, {28'h0, expect_refused, !expect_refused, 1'b0, 1'b1}, 32'hF,
              expect_refused ? "commit refused" : "commit accepted");
    info = {8'h0, 6'(expected_gap > 63 ? 63 : expected_gap), 9'(expected_unmasked[1]), 9'(expected_unmasked[0])};
    reg_check(COMMIT_INFO, info, 32'hFFFFFF, "COMMIT_INFO after commit");
    m_commit_valid = !expect_refused;
  endtask

  task automatic recommit();
    set_enable(1'b0);
    wait_status(STOPPED, 1'b1, "stop before commit");
    commit_training(1'b0);
    set_enable(1'b1);
  endtask

  task automatic directed_setup();
    $display("bench: reset");
    reset_all();
    reg_check(ID, ID_VALUE, 32'hFFFFFFFF, "ID");
    reg_check(CTRL, 32'h0, 32'hFFFFFFFF, "CTRL after reset");
    reg_check(STATUS, 32'h1, 32'hFFFFFFFF, "STATUS after reset");
    reg_check(ERROR, 32'h0, 32'hFFFFFFFF, "ERROR after reset");
    reg_check(DELAY_LIMIT, 32'h7FFF, 32'hFFFF, "DELAY_LIMIT after reset");
    reg_check(DROP_COUNT, 32'h0, 32'hFFFF, "DROP_COUNT after reset");
    reg_check(COMMIT_INFO, 32'h0, 32'hFFFFFF, "COMMIT_INFO after reset");
    make_preamble();
    make_mask(1'b0);
    compute_expected_commit();
    $display("bench: load tables and training (N0 %0d, N1 %0d, widest gap %0d, expected quality %0d)",
             expected_unmasked[0], expected_unmasked[1], expected_gap, expected_quality);
    load_tables();
    load_training(0, 1);
    commit_training(1'b0);
    set_enable(1'b1);
  endtask

  task automatic clear_errors();
    reg_write(ERROR, 32'h3F);
  endtask

  // ---------------------------------------------------------------------------
  // Generated cases

  logic [31:0] case_meta[0:6];
  logic [131:0] case_north[0:MAX_NORTH - 1];
  logic [31:0] case_desc[0:MAX_DESC - 1];
  logic [43:0] case_config[0:MAX_CONFIG - 1];
  logic [131:0] case_south[0:MAX_SOUTH - 1];
  logic [51:0] case_results[0:MAX_RESULTS - 1];
  logic [43:0] case_expect[0:MAX_EXPECT - 1];
  int case_counts[6];
  int case_gap_permille = 60;
  int backlog_check = 1;

  task automatic read_case_file(input string path, input string kind);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot read %s", path));
    end
    $fclose(handle);
    case (kind)
      "meta": $readmemh(path, case_meta);
      "north": $readmemh(path, case_north);
      "desc": $readmemh(path, case_desc);
      "config": $readmemh(path, case_config);
      "south": $readmemh(path, case_south);
      "results": $readmemh(path, case_results);
      default: $readmemh(path, case_expect);
    endcase
  endtask

  task automatic load_case(input string name);
    string directory;
    int limits[6];
    directory = {"tests/cases/", name, "/"};
    limits = '{MAX_NORTH, MAX_DESC, MAX_CONFIG, MAX_SOUTH, MAX_RESULTS, MAX_EXPECT};
    foreach (case_meta[index]) case_meta[index] = 32'hFFFFFFFF;
    read_case_file({directory, "meta.hex"}, "meta");
    foreach (case_counts[index]) begin
      case_counts[index] = int'(case_meta[index]);
      if (case_meta[index] == 32'hFFFFFFFF || case_counts[index] < 0 || case_counts[index] > limits[index]) begin
        fail($sformatf("%smeta.hex word %0d is missing or over %0d", directory, index, limits[index]));
      end
    end

    // Take the rate of valid-low gaps from an optional seventh word
    case_gap_permille = case_meta[6] == 32'hFFFFFFFF ? 60 : int'(case_meta[6]);
    if (case_gap_permille < 0 || case_gap_permille > 1000) begin
      fail($sformatf("%smeta.hex word 6 asks for %0d valid-low gaps per mille", directory, case_gap_permille));
    end

    // Fill with a word that no file holds, to find short files
    foreach (case_north[index]) case_north[index] = {132{1'b1}};
    foreach (case_south[index]) case_south[index] = {132{1'b1}};
    read_case_file({directory, "north.hex"}, "north");
    read_case_file({directory, "south.hex"}, "south");
    read_case_file({directory, "config.hex"}, "config");
    read_case_file({directory, "expect.hex"}, "expect");
    if (case_counts[1] > 0) read_case_file({directory, "desc.hex"}, "desc");
    if (case_counts[4] > 0) read_case_file({directory, "results.hex"}, "results");
    if (case_counts[0] > 0 && case_north[case_counts[0] - 1][131]) begin
      fail($sformatf("%snorth.hex is shorter than meta.hex says", directory));
    end
    if (case_counts[3] > 0 && case_south[case_counts[3] - 1][131]) begin
      fail($sformatf("%ssouth.hex is shorter than meta.hex says", directory));
    end
    $display("bench: case %s, %0d north beats, %0d descriptors, %0d register writes, %0d south beats, %0d results",
             name, case_counts[0], case_counts[1], case_counts[2], case_counts[3], case_counts[4]);
  endtask

  // Apply register writes up to the next pause mark and return the mark's index
  task automatic apply_case_config(input int start, output int stop);
    logic [11:0] address;
    logic [31:0] data;
    int index;
    index = start;
    while (index < case_counts[2] && case_config[index][43:32] != PAUSE_MARK) begin
      address = case_config[index][43:32];
      data = case_config[index][31:0];
      reg_write(address, data);
      if (address == CTRL && data[1]) begin
        wait_status(COMMIT_BUSY, 1'b0, "commit in the case configuration");
      end
      if (address == CTRL && !data[0]) begin
        wait_status(STOPPED, 1'b1, "stop in the case configuration");
      end
      if (address == CTRL && data[0]) begin
        wait_dsp_cycles(6);
      end
      index++;
    end
    stop = index;
  endtask

  // Per burst facts of a case, from its north flags
  int burst_first_beat[$];
  int burst_blocks[$];
  bit burst_has_payload[$];

  task automatic analyse_case_bursts(output bit leaves[], output bit last_preamble[]);
    int block_start[$];
    int block_of_burst;
    int burst_index;
    leaves = new[case_counts[0]];
    last_preamble = new[case_counts[0]];
    burst_first_beat.delete();
    burst_blocks.delete();
    burst_has_payload.delete();
    for (int beat = 0; beat < case_counts[0]; beat++) begin
      if (case_north[beat][128]) begin
        block_start.push_back(beat);
      end
    end
    block_of_burst = -1;
    burst_index = -1;
    foreach (block_start[block]) begin
      if (case_north[block_start[block]][129] && case_north[block_start[block]][130]) begin
        burst_index++;
        burst_first_beat.push_back(block_start[block]);
        burst_blocks.push_back(0);
        burst_has_payload.push_back(1'b0);
        block_of_burst = 0;
      end else if (block_of_burst >= 0 && case_north[block_start[block]][129]) begin
        block_of_burst++;
      end else begin
        block_of_burst = -1;
      end
      if (burst_index >= 0) begin
        burst_blocks[burst_index]++;
      end
      for (int beat = 0; beat < 32 && block_start[block] + beat < case_counts[0]; beat++) begin
        leaves[block_start[block] + beat] = block_of_burst < 0 || block_of_burst >= 2;
        last_preamble[block_start[block] + beat] = block_of_burst == 1 && beat == 31;
      end
      if (block_of_burst == 2) begin
        burst_has_payload[burst_index] = 1'b1;
      end
    end
  endtask

  // Queue the case's north beats, with one valid-low cycle at a given distance before each burst
  task automatic queue_case_north(input bit leaves[], input bit last_preamble[], input bit sweep_gaps,
                                  input int first_beat, input int end_beat);
    north_entry_t entry;
    int burst_index;
    int gap_before;
    burst_index = 0;
    for (int beat = first_beat; beat < end_beat; beat++) begin
      if (sweep_gaps && burst_index < burst_first_beat.size()) begin
        gap_before = burst_first_beat[burst_index] - (burst_index % 32);
        if (beat == gap_before) begin
          entry = '{1'b0, 1'b0, 1'b0, 1'b0, 128'h0, 1'b0, 1'b0, -1, 0};
          north_queue.push_back(entry);
        end
        if (beat == burst_first_beat[burst_index]) begin
          burst_index++;
        end
      end
      entry.valid = 1'b1;
      entry.sob = case_north[beat][128];
      entry.burst = case_north[beat][129];
      entry.first = case_north[beat][130];
      entry.data = case_north[beat][127:0];
      entry.leaves = leaves[beat];
      entry.last_preamble = last_preamble[beat];
      entry.block = -1;
      entry.beat = 0;
      north_queue.push_back(entry);
    end
  endtask

  task automatic queue_case_expectations(input int beat_base);
    result_t entry;
    int first_result;
    for (int index = 0; index < case_counts[3]; index++) begin
      south_expect.push_back(case_south[index][130:0]);
    end
    // The case opens with the reset result of its power-up reset, which the bench's own reset has already taken
    first_result = 0;
    if (case_counts[4] > 0 && case_results[0] == {48'h0, STATUS_RESET}) begin
      first_result = 1;
    end
    for (int index = first_result; index < case_counts[4]; index++) begin
      entry.value = case_results[index];
      entry.mask = {52{1'b1}};
      entry.optional = 1'b0;
      entry.what = $sformatf("case result %0d", index);
      result_expect.push_back(entry);
    end
    for (int index = 0; index < case_counts[1]; index++) begin
      desc_offers.push_back('{case_desc[index][15:0], case_desc[index][16],
                              beat_base + int'(case_desc[index][31:17]), 0.0});
    end
  endtask

  task automatic check_case_registers();
    for (int index = 0; index < case_counts[5]; index++) begin
      reg_check(case_expect[index][43:32], case_expect[index][31:0], 32'hFFFFFFFF,
                $sformatf("expect.hex line %0d", index + 1));
    end
    $display("bench: %0d registers match expect.hex", case_counts[5]);
  endtask

  task automatic run_traffic_and_drain(input string what);
    int cycles;
    wait_north_sent();
    cycles = 0;
    while (south_expect.size() > 0 || mandatory_results() > 0 || desc_offers.size() > 0 || desc_presenting) begin
      @(negedge clk_dsp);
      cycles++;
      if (cycles > 20000) begin
        fail($sformatf("%s: 20000 cycles after the last north beat, %0d of %0d south beats and %0d results are missing, %0d descriptors unsent",
                       what, south_expect.size(), case_counts[3], mandatory_results(),
                       desc_offers.size() + desc_presenting));
      end
    end

    // Watch for anything extra
    wait_dsp_cycles(600);
    check_no_stray_result();
    $display("bench: %s drained, %0d south beats and %0d results so far", what, south_checked, results_received);
  endtask

  // Full scale clean above quarter scale clean above noisy, and no clean preamble saturated
  task automatic check_quality_order(input int first_taken);
    int quality[$];
    for (int index = first_taken; index < result_taken.size(); index++) begin
      if (result_taken[index][3:0] == 4'b0000) begin
        quality.push_back(int'(result_taken[index][19:4]));
      end
    end
    if (quality.size() != 3) begin
      fail($sformatf("quality order: %0d complete results, expected 3", quality.size()));
    end
    $display("bench: quality full scale %0d, quarter scale %0d, noisy %0d", quality[0], quality[1], quality[2]);
    if (quality[0] == 65535 || quality[1] == 65535) begin
      fail($sformatf("quality order: a clean preamble saturates (full scale %0d, quarter scale %0d)",
                     quality[0], quality[1]));
    end
    if (!(quality[0] > quality[1] && quality[1] > quality[2])) begin
      fail($sformatf("quality order: full scale %0d, quarter scale %0d, noisy %0d are out of order",
                     quality[0], quality[1], quality[2]));
    end
  endtask

  task automatic run_case(input string name);
    bit leaves[];
    bit last_preamble[];
    int config_index;
    int sent;
    int pause_beat;
    int pause_index;
    int first_taken;
    load_case(name);
    $display("bench: reset");
    reset_all();
    first_taken = result_taken.size();
    $display("bench: configuration");
    apply_case_config(0, config_index);
    analyse_case_bursts(leaves, last_preamble);
    queue_case_expectations(north_beats_sent);
    north_gap_permille = case_gap_permille;
    $display("bench: traffic with valid-low gaps at %0d per mille", north_gap_permille);

    // Hold the ports within one block of each other at the full input rate
    occupancy_check = north_gap_permille == 0 && backlog_check != 0;
    occupancy_worst = 0;
    north_leaving_sampled = 0;
    south_count = 0;

    // Stop the north stream at each pause mark for the writes that follow it.
    // Queue a valid-low cycle at the mark, so that a mark without writes is a
    // gap at an exact beat, also inside a block.
    sent = 0;
    while (config_index < case_counts[2]) begin
      pause_beat = int'(case_config[config_index][31:0]);
      if (pause_beat < sent || pause_beat > case_counts[0]) begin
        fail($sformatf("pause mark at line %0d of config.hex is out of order", config_index + 1));
      end
      queue_case_north(leaves, last_preamble, 1'b0, sent, pause_beat);
      north_queue.push_back('{1'b0, 1'b0, 1'b0, 1'b0, 128'h0, 1'b0, 1'b0, -1, 0});
      wait_north_sent();
      sent = pause_beat;
      pause_index = config_index;
      apply_case_config(config_index + 1, config_index);
      $display("bench: pause after north beat %0d, %0d register writes", sent, config_index - pause_index - 1);
    end
    queue_case_north(leaves, last_preamble, 1'b0, sent, case_counts[0]);
    run_traffic_and_drain(name);
    if (occupancy_check) begin
      $display("bench: %s at the full input rate, worst backlog %0d beats", name, occupancy_worst);
      occupancy_check = 1'b0;
    end
    check_case_registers();
    if (name == "quality_order") begin
      check_quality_order(first_taken);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Workload: figures, latency and occupancy

  task automatic measure_bursts(input int pass, output int latency_worst, output real cycles_per_block,
                                input int payload_base, input int preamble_base);
    int payload_index;
    int latency;
    int latency_first;
    longint first_payload[$];
    real spacing;
    latency_worst = 0;
    cycles_per_block = 0.0;
    payload_index = 0;
    latency_first = -1;
    foreach (burst_first_beat[index]) begin
      if (burst_has_payload[index]) begin
        if (payload_base + payload_index >= first_payload_cycles.size()) begin
          fail($sformatf("pass %0d: burst %0d has no first payload beat at the south port", pass, index));
        end
        first_payload.push_back(first_payload_cycles[payload_base + payload_index]);
        latency = int'(first_payload_cycles[payload_base + payload_index] - last_preamble_cycles[preamble_base + index]);
        payload_index++;
        if (latency > latency_worst) latency_worst = latency;
        if (latency_first < 0) latency_first = latency;
        if (latency != latency_first) begin
          fail($sformatf("pass %0d: burst %0d has latency %0d cycles, burst 0 had %0d", pass, index, latency,
                         latency_first));
        end
      end else begin
        first_payload.push_back(-1);
      end
    end
    for (int index = 0; index + 1 < first_payload.size(); index++) begin
      if (first_payload[index] >= 0 && first_payload[index + 1] >= 0) begin
        spacing = real'(first_payload[index + 1] - first_payload[index]) / real'(burst_blocks[index]);
        if (spacing > cycles_per_block) cycles_per_block = spacing;
      end
    end
    $display("bench: pass %0d, %0d bursts, latency %0d cycles for every burst with payload, worst backlog %0d beats",
             pass, burst_first_beat.size(), latency_first, occupancy_worst);
  endtask

  task automatic run_workload();
    bit leaves[];
    bit last_preamble[];
    int latency;
    int latency_second;
    real cycles_per_block;
    real unused;
    int payload_base;
    int preamble_base;
    logic [31:0] control;
    int preamble_ends;
    int config_index;
    preamble_ends = 0;
    load_case("workload");
    $display("bench: reset");
    reset_all();
    $display("bench: configuration");
    apply_case_config(0, config_index);
    if (config_index != case_counts[2]) begin
      fail("the workload configuration holds a pause mark, which the two passes cannot replay");
    end
    analyse_case_bursts(leaves, last_preamble);
    if (burst_first_beat.size() < 16) begin
      fail($sformatf("the workload holds %0d bursts, fewer than 16", burst_first_beat.size()));
    end
    foreach (last_preamble[beat]) begin
      if (last_preamble[beat]) preamble_ends++;
    end
    if (preamble_ends != burst_first_beat.size()) begin
      fail("a workload burst has no full preamble");
    end

    // Pass 1 at the full input rate
    $display("bench: pass 1, every cycle valid");
    north_gap_permille = 0;
    occupancy_check = 1'b1;
    north_leaving_sampled = 0;
    south_count = 0;
    payload_base = first_payload_cycles.size();
    preamble_base = last_preamble_cycles.size();
    queue_case_expectations(north_beats_sent);
    queue_case_north(leaves, last_preamble, 1'b0, 0, case_counts[0]);
    run_traffic_and_drain("workload pass 1");
    measure_bursts(1, latency, cycles_per_block, payload_base, preamble_base);
    check_case_registers();
    $display("FIGURE cycles_per_block %0.3f", cycles_per_block);
    $display("FIGURE latency_cycles %0d", latency);

    // Pass 2 with valid low at a different distance before each preamble start
    $display("bench: pass 2, valid low once before each burst, 0 to %0d beats ahead", burst_first_beat.size() - 1);
    reg_read(CTRL, control);
    reg_write(CTRL, (control & 32'h1) | 32'h4);
    repeat (6) @(negedge clk_cfg);
    occupancy_worst = 0;
    north_leaving_sampled = 0;
    south_count = 0;
    payload_base = first_payload_cycles.size();
    preamble_base = last_preamble_cycles.size();
    queue_case_expectations(north_beats_sent);
    queue_case_north(leaves, last_preamble, 1'b1, 0, case_counts[0]);
    run_traffic_and_drain("workload pass 2");
    measure_bursts(2, latency_second, unused, payload_base, preamble_base);
    if (latency_second != latency) begin
      fail($sformatf("pass 2 latency %0d cycles differs from pass 1 latency %0d", latency_second, latency));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Directed run: descriptor pairing, results and flush

  task automatic run_pairing();
    int block;
    int accepted;
    realtime deadline;
    realtime target;
    int dropped_index;
    directed_setup();

    // Normal bursts, apply high and low
    $display("bench: bursts with apply high and low");
    void'(offer_descriptor(1'b1));
    void'(offer_descriptor(1'b0));
    wait_descriptors_taken(desc_accepted_count + 2);
    void'(queue_burst(2));
    void'(queue_burst(2));
    queue_idle_blocks(1);
    wait_drained("apply high and low");

    // Fill the descriptor FIFO to eight words, with the read pointer away from zero after two pops
    $display("bench: descriptor FIFO filled to its eight words");
    accepted = desc_accepted_count;
    for (int index = 0; index < 8; index++) begin
      void'(offer_descriptor(index % 3 != 1));
    end
    wait_descriptors_taken(accepted + 8);
    void'(offer_descriptor(1'b1));
    repeat (30) @(negedge clk_mac);
    if (desc_accepted_count != accepted + 8 || desc_moving || mac_desc_ready !== 1'b0) begin
      fail("the descriptor FIFO took a ninth word while it held eight");
    end
    for (int index = 0; index < 9; index++) begin
      void'(queue_burst(1));
    end
    queue_idle_blocks(1);
    wait_drained("nine bursts on a full descriptor FIFO");

    // Send beats past beat 31 of a block, in a burst and between bursts, which must all be dropped
    $display("bench: forty beats past the end of a payload block and of an idle block");
    void'(offer_descriptor(1'b1));
    wait_descriptors_taken(desc_accepted_count + 1);
    void'(queue_burst(1));
    queue_extra_beats(1'b1, 40);
    void'(queue_block(1'b1, 1'b0, RANDOM));
    queue_idle_blocks(1);
    queue_extra_beats(1'b0, 40);
    queue_idle_blocks(1);
    wait_drained("beats past the end of blocks");

    // Descriptor at the latest edge before the deadline, then one edge after it
    $display("bench: descriptors one clk_mac edge either side of the deadline");
    north_gap_permille = 0;
    block = queue_burst(1);
    wait_beat(block, 0);
    deadline = m_burst_start + 63.0 * dsp_period;
    target = last_mac_edge;
    while (target + MAC_PERIOD <= deadline - visible_after()) target = target + MAC_PERIOD;
    desc_offers.push_back('{next_tag[15:0], 1'b1, 0, target});
    next_tag++;
    wait_drained("descriptor just before the deadline");
    block = queue_burst(1);
    wait_beat(block, 0);
    deadline = m_burst_start + 63.0 * dsp_period;
    target = last_mac_edge;
    while (target <= deadline) target = target + MAC_PERIOD;
    desc_offers.push_back('{next_tag[15:0], 1'b0, 0, target});
    next_tag++;
    wait_drained("burst with a late descriptor");
    reg_check(ERROR, 32'h1 << NO_DESCRIPTOR, 32'hFF, "no_descriptor after a late descriptor");
    clear_errors();
    reg_check(ERROR, 32'h0, 32'hFF, "ERROR cleared");

    // The next burst takes the late descriptor
    north_gap_permille = 30;
    void'(queue_burst(1));
    queue_idle_blocks(1);
    wait_drained("late descriptor taken by the next burst");

    // Preambles cut short, with and without a descriptor
    $display("bench: preambles cut short");
    north_gap_permille = 30;
    void'(offer_descriptor(1'b1));
    void'(offer_descriptor(1'b1));
    void'(offer_descriptor(1'b1));
    wait_descriptors_taken(desc_accepted_count + 3);
    void'(queue_block(1'b1, 1'b1, PREAMBLE_0));
    queue_idle_blocks(1);
    void'(queue_block(1'b1, 1'b1, PREAMBLE_0));
    void'(queue_burst(1));
    queue_idle_blocks(1);
    wait_drained("preambles cut short with a descriptor");
    void'(queue_block(1'b1, 1'b1, PREAMBLE_0));
    void'(queue_block(1'b1, 1'b0, PREAMBLE_1));
    queue_idle_blocks(1);
    void'(queue_block(1'b1, 1'b1, PREAMBLE_0));
    queue_idle_blocks(1);
    wait_drained("preamble-only burst and a preamble cut short without descriptor");
    void'(offer_descriptor(1'b1));
    wait_descriptors_taken(desc_accepted_count + 1);
    void'(queue_burst(1));
    queue_idle_blocks(1);
    wait_drained("descriptor after a preamble cut short without one");

    // Preamble-only burst straight into a burst with payload
    $display("bench: preamble-only burst followed by a payload burst");
    void'(offer_descriptor(1'b1));
    void'(offer_descriptor(1'b1));
    wait_descriptors_taken(desc_accepted_count + 2);
    void'(queue_burst(0));
    void'(queue_burst(2));
    queue_idle_blocks(1);
    wait_drained("preamble-only burst then payload burst");

    // Bursts while disabled keep the tags in step
    $display("bench: bursts while disabled");
    set_enable(1'b0);
    wait_status(STOPPED, 1'b1, "stop before disabled bursts");
    void'(offer_descriptor(1'b1));
    void'(offer_descriptor(1'b0));
    wait_descriptors_taken(desc_accepted_count + 2);
    void'(queue_burst(1));
    void'(queue_burst(1));
    void'(queue_burst(1));
    queue_idle_blocks(1);
    wait_drained("bursts while disabled");
    set_enable(1'b1);
    void'(offer_descriptor(1'b1));
    wait_descriptors_taken(desc_accepted_count + 1);
    void'(queue_burst(1));
    queue_idle_blocks(1);
    wait_drained("burst after enable");

    // Result FIFO full: the ninth result is dropped and the tenth says so
    $display("bench: result FIFO overflow");
    result_ready_mode = 2;
    for (int index = 0; index < 9; index++) begin
      void'(queue_burst(0));
    end
    queue_idle_blocks(1);
    wait_north_sent();
    wait_dsp_cycles(400);
    dropped_index = result_expect.size() - 1;
    result_expect.delete(dropped_index);
    m_drop_flag = 1'b1;
    result_ready_mode = 0;
    wait_drained("eight results held in the FIFO");
    reg_check(DROP_COUNT, 32'h1, 32'hFFFF, "DROP_COUNT after one drop");
    reg_check(ERROR, (32'h1 << RESULT_DROPPED) | (32'h1 << NO_DESCRIPTOR), 32'hFF, "ERROR after a drop");
    void'(offer_descriptor(1'b1));
    wait_descriptors_taken(desc_accepted_count + 1);
    void'(queue_burst(1));
    queue_idle_blocks(1);
    wait_drained("result after a drop");
    reg_write(DROP_COUNT, 32'h5A5A);
    reg_check(DROP_COUNT, 32'h0, 32'hFFFF, "DROP_COUNT cleared by a write");
    clear_errors();

    // Reset of the datapath with three descriptors queued
    $display("bench: rst_dsp_n with three descriptors queued");
    void'(offer_descriptor(1'b1));
    void'(offer_descriptor(1'b1));
    void'(offer_descriptor(1'b1));
    wait_descriptors_taken(desc_accepted_count + 3);
    wait_dsp_cycles(20);
    dsp_reset_pulse(DSP_RESET_NS, 1'b0);
    wait_drained("reset result");
    reg_check(STATUS, 32'h0, 32'h1 << COMMIT_VALID, "commit state after rst_dsp_n");
    void'(offer_descriptor(1'b1));
    wait_descriptors_taken(desc_accepted_count + 1);
    void'(queue_burst(1));
    queue_idle_blocks(1);
    wait_drained("burst without a valid commit after rst_dsp_n");
    reg_check(ERROR, 32'h1 << NO_COMMIT, 32'hFF, "no_commit after a burst without commit");
    clear_errors();
    recommit();

    // Flush stale descriptors
    $display("bench: flush");
    void'(offer_descriptor(1'b1));
    void'(offer_descriptor(1'b1));
    wait_descriptors_taken(desc_accepted_count + 2);
    reg_write(CTRL, 32'h5);
    wait_dsp_cycles(40);
    desc_fifo.delete();
    reg_check(CTRL, 32'h1, 32'h7, "CTRL after flush");
    void'(offer_descriptor(1'b1));
    wait_descriptors_taken(desc_accepted_count + 1);
    void'(queue_burst(1));
    queue_idle_blocks(1);
    wait_drained("burst after flush");

    // Flush while a burst waits for its descriptor, which then arrives in time
    $display("bench: flush while a burst waits");
    north_gap_permille = 0;
    block = new_block(1'b1, 1'b1, PREAMBLE_0);
    queue_beats(block, 0, 7);
    wait_beat(block, 7);
    reg_write(CTRL, 32'h5);
    wait_dsp_cycles(40);
    desc_fifo.delete();
    void'(offer_descriptor(1'b0));
    wait_descriptors_taken(desc_accepted_count + 1);
    wait_dsp_cycles(16);
    queue_beats(block, 8, 31);
    void'(queue_block(1'b1, 1'b0, PREAMBLE_1));
    void'(queue_block(1'b1, 1'b0, RANDOM));
    queue_idle_blocks(1);
    wait_drained("flush while a burst waits");
    north_gap_permille = 30;
  endtask

  // ---------------------------------------------------------------------------
  // Directed run: each reset alone in mid-traffic, enable off and on

  // Assert rst_dsp_n at beat 10 of a block of a running burst, for three blocks
  task automatic dsp_reset_in_burst(input int block_in_burst, input string where);
    int block;
    int accepted;
    int cycles;
    $display("bench: rst_dsp_n in %s", where);
    north_gap_permille = 0;
    void'(offer_descriptor(1'b1));
    void'(offer_descriptor(1'b1));
    wait_descriptors_taken(desc_accepted_count + 2);
    block = queue_burst(6);
    queue_idle_blocks(1);
    if (block_in_burst >= 2) begin
      // Let the burst's result leave first, then reset in the next payload block
      wait_beat(block + 1, 31);
      cycles = 0;
      while (mandatory_results() > 0) begin
        @(negedge clk_dsp);
        cycles++;
        if (cycles > 2000) fail("result of a running burst not seen within 2000 cycles");
      end
      block_in_burst = north_block_now - block + 1;
    end
    wait_beat(block + block_in_burst, 10);
    accepted = desc_accepted_count;
    fork
      dsp_reset_pulse(96.0 * dsp_period, 1'b0);
      begin
        // Offer a descriptor through the reset, so it goes in the first cycle after
        repeat (5) @(negedge clk_mac);
        void'(offer_descriptor(1'b1));
      end
    join
    check_descriptor_after(accepted + 1, dsp_released_at, "rst_dsp_n");
    wait_drained("idle blocks after rst_dsp_n");
    reg_check(STATUS, 32'h0, 32'h1 << COMMIT_VALID, "commit state after rst_dsp_n");
    void'(queue_burst(1));
    queue_idle_blocks(1);
    wait_drained("burst after rst_dsp_n");
    reg_check(ERROR, 32'h1 << NO_COMMIT, 32'h1 << NO_COMMIT, "no_commit after rst_dsp_n");
    clear_errors();
    recommit();
  endtask

  task automatic mac_reset_in_burst(input int block_in_burst, input int beat, input bit hold_result,
                                    input string where);
    int block;
    int accepted;
    int cycles;
    $display("bench: rst_mac_n in %s", where);
    north_gap_permille = 0;
    if (hold_result) begin
      // The previous burst's result waits in the FIFO and is lost
      result_ready_mode = 2;
      void'(offer_descriptor(1'b1));
      wait_descriptors_taken(desc_accepted_count + 1);
      void'(queue_burst(0));
      queue_idle_blocks(1);
      wait_north_sent();
      cycles = 0;
      while (mac_res_valid !== 1'b1) begin
        @(negedge clk_mac);
        cycles++;
        if (cycles > 500) fail("result of a preamble-only burst not offered within 500 clk_mac cycles");
      end
      result_expect.delete(result_expect.size() - 1);
    end
    void'(offer_descriptor(1'b1));
    void'(offer_descriptor(1'b1));
    wait_descriptors_taken(desc_accepted_count + 2);
    block = queue_burst(4);
    queue_idle_blocks(1);
    if (block_in_burst >= 2) begin
      // Let the burst's result leave first, then reset in the next payload block
      wait_beat(block + 1, 31);
      cycles = 0;
      while (mandatory_results() > 0) begin
        @(negedge clk_dsp);
        cycles++;
        if (cycles > 2000) fail("result of a running burst not seen within 2000 cycles");
      end
      block_in_burst = north_block_now - block + 1;
    end
    wait_beat(block + block_in_burst, beat);
    accepted = desc_accepted_count;
    fork
      mac_reset_pulse(MAC_RESET_NS);
      begin
        repeat (5) @(negedge clk_mac);
        void'(offer_descriptor(1'b1));
      end
    join
    result_ready_mode = 0;
    check_descriptor_after(accepted + 1, mac_released_at, "rst_mac_n");
    void'(queue_burst(1));
    queue_idle_blocks(1);
    wait_drained("bursts after rst_mac_n");
  endtask

  task automatic cfg_reset_in_burst(input int block_in_burst, input string where);
    int block;
    $display("bench: rst_cfg_n in %s", where);
    north_gap_permille = 0;
    void'(offer_descriptor(1'b1));
    wait_descriptors_taken(desc_accepted_count + 1);
    block = queue_burst(3);
    wait_beat(block + block_in_burst, 10);
    fork
      cfg_reset_pulse(CFG_RESET_NS);
      begin
        repeat (4) @(negedge clk_cfg);
        read_id_through_cfg_reset();
      end
    join
    wait (!m_enable_uncertain);
    queue_idle_blocks(1);
    wait_drained("traffic after rst_cfg_n");
    reg_check(CTRL, 32'h0, 32'hFFFFFFFF, "CTRL after rst_cfg_n");
    reg_check(ERROR, 32'h0, 32'hFFFFFFFF, "ERROR after rst_cfg_n");
    reg_check(DELAY_LIMIT, 32'h7FFF, 32'hFFFF, "DELAY_LIMIT after rst_cfg_n");
    reg_check(DROP_COUNT, 32'h0, 32'hFFFF, "DROP_COUNT after rst_cfg_n");
    wait_status(STOPPED, 1'b1, "stop after rst_cfg_n");
    reg_check(STATUS, 32'h1 << COMMIT_VALID, 32'h1 << COMMIT_VALID, "commit state kept through rst_cfg_n");
    set_enable(1'b1);
    void'(offer_descriptor(1'b1));
    wait_descriptors_taken(desc_accepted_count + 1);
    void'(queue_burst(1));
    queue_idle_blocks(1);
    wait_drained("burst after rst_cfg_n");
  endtask

  task automatic run_resets();
    int block;
    directed_setup();
    dsp_reset_in_burst(0, "preamble block 0");
    dsp_reset_in_burst(1, "preamble block 1");
    dsp_reset_in_burst(3, "payload block 2");

    // A block that starts in the first cycle after rst_dsp_n is taken
    $display("bench: block start in the first cycle after rst_dsp_n");
    void'(offer_descriptor(1'b1));
    wait_descriptors_taken(desc_accepted_count + 1);
    wait_dsp_cycles(random_below(16));
    dsp_reset_pulse(DSP_RESET_NS, 1'b0);
    void'(offer_descriptor(1'b1));
    void'(queue_burst(1));
    queue_idle_blocks(1);
    wait_drained("burst starting right after rst_dsp_n");
    recommit();

    mac_reset_in_burst(0, 10, 1'b1, "preamble block 0, with a result waiting");
    mac_reset_in_burst(1, 2, 1'b0, "preamble block 1");
    mac_reset_in_burst(2, 10, 1'b0, "a payload block");
    cfg_reset_in_burst(0, "preamble block 0");
    cfg_reset_in_burst(1, "preamble block 1");
    cfg_reset_in_burst(3, "payload block 1");

    // Disable in preamble block 0, enable in preamble block 0 of a burst seen while disabled
    $display("bench: enable off and on inside preambles");
    north_gap_permille = 0;
    void'(offer_descriptor(1'b1));
    void'(offer_descriptor(1'b1));
    void'(offer_descriptor(1'b1));
    wait_descriptors_taken(desc_accepted_count + 3);
    block = new_block(1'b1, 1'b1, PREAMBLE_0);
    queue_beats(block, 0, 10);
    wait_beat(block, 10);
    fork set_enable(1'b0); join_none
    queue_beats(block, 11, 31);
    wait_north_sent();
    wait (!m_enable_uncertain);
    void'(queue_block(1'b1, 1'b0, PREAMBLE_1));
    void'(queue_block(1'b1, 1'b0, RANDOM));
    block = new_block(1'b1, 1'b1, PREAMBLE_0);
    queue_beats(block, 0, 10);
    wait_beat(block, 10);
    fork set_enable(1'b1); join_none
    queue_beats(block, 11, 31);
    wait_north_sent();
    wait (!m_enable_uncertain);
    void'(queue_block(1'b1, 1'b0, PREAMBLE_1));
    void'(queue_block(1'b1, 1'b0, RANDOM));
    void'(queue_block(1'b1, 1'b0, RANDOM));
    void'(queue_burst(1));
    queue_idle_blocks(1);
    wait_drained("enable off and on inside preambles");

    // Disable inside preamble block 1, so the burst completes without payload
    $display("bench: disable inside preamble block 1");
    void'(offer_descriptor(1'b1));
    wait_descriptors_taken(desc_accepted_count + 1);
    void'(queue_block(1'b1, 1'b1, PREAMBLE_0));
    block = new_block(1'b1, 1'b0, PREAMBLE_1);
    queue_beats(block, 0, 10);
    wait_beat(block, 10);
    set_enable(1'b0);
    queue_beats(block, 11, 31);
    void'(queue_block(1'b1, 1'b0, RANDOM));
    queue_idle_blocks(1);
    wait_drained("disable inside preamble block 1");
    wait_status(STOPPED, 1'b1, "stop after a disable inside preamble block 1");
    set_enable(1'b1);

    // Disable and enable inside payload blocks of one burst
    $display("bench: enable off and on inside payload blocks");
    void'(offer_descriptor(1'b1));
    wait_descriptors_taken(desc_accepted_count + 1);
    block = queue_burst(0);
    block = new_block(1'b1, 1'b0, RANDOM);
    queue_beats(block, 0, 10);
    wait_beat(block, 10);

    // Pause the north stream inside the block, which must keep STATUS.stopped low until the block ends
    set_enable(1'b0);
    repeat (12) @(negedge clk_cfg);
    reg_check(STATUS, 32'h0, 32'h1 << STOPPED, "STATUS.stopped while the block in progress has not ended");
    queue_beats(block, 11, 31);
    wait_north_sent();
    void'(queue_block(1'b1, 1'b0, RANDOM));
    block = new_block(1'b1, 1'b0, RANDOM);
    queue_beats(block, 0, 10);
    wait_beat(block, 10);
    fork set_enable(1'b1); join_none
    queue_beats(block, 11, 31);
    wait_north_sent();
    wait (!m_enable_uncertain);
    void'(queue_block(1'b1, 1'b0, RANDOM));
    void'(queue_block(1'b1, 1'b0, RANDOM));
    queue_idle_blocks(1);
    wait_drained("enable off and on inside payload blocks");
    void'(offer_descriptor(1'b1));
    wait_descriptors_taken(desc_accepted_count + 1);
    void'(queue_burst(1));
    queue_idle_blocks(1);
    wait_drained("burst after enable toggles");
  endtask

  // ---------------------------------------------------------------------------
  // Directed run: commit, register map and access rules

  task automatic run_commit();
    int block;
    logic [31:0] data;
    cfg_request_t requests[$];
    logic [31:0] expected[$];
    logic [31:0] answers[$];
    logic [139:0] word;
    logic [31:0] status;
    logic [31:0] unused;
    bit acked;
    directed_setup();

    // Register map
    $display("bench: register map");
    reg_write(12'h007, 32'hFFFFFFFF);
    reg_check(12'h007, 32'h0, 32'hFFFFFFFF, "unmapped register");
    reg_check(12'h3FF, 32'h0, 32'hFFFFFFFF, "unmapped address 3FF");
    reg_check(12'h540, 32'h0, 32'hFFFFFFFF, "unmapped address 540");
    reg_check(12'h6FF, 32'h0, 32'hFFFFFFFF, "unmapped address 6FF");
    reg_write(ID, 32'h0);
    reg_check(ID, ID_VALUE, 32'hFFFFFFFF, "ID after a write");
    reg_write(COMMIT_INFO, 32'h0);
    reg_check(COMMIT_INFO, {8'h0, 6'(expected_gap), 9'(expected_unmasked[1]), 9'(expected_unmasked[0])},
              32'hFFFFFF, "COMMIT_INFO after a write");
    reg_write(DELAY_LIMIT, 32'h1234);
    reg_check(DELAY_LIMIT, 32'h1234, 32'hFFFF, "DELAY_LIMIT");
    reg_write(DELAY_LIMIT, 32'h7FFF);
    reg_check(ERROR, 32'h0, 32'hFF, "ERROR after register writes");

    // Table and training access while running is refused
    $display("bench: table and training access while running");
    reg_read(TABLE_BASE + 12'h200, data);
    if (data != 32'h0) fail($sformatf("TABLE read while running returned %h", data));
    reg_write(TABLE_BASE + 12'h200, 32'h0);
    reg_write(TABLE_ALL_BASE, 32'h0);
    reg_read(TRAINING_BASE, data);
    if (data != 32'h0) fail($sformatf("TRAINING read while running returned %h", data));
    reg_write(TRAINING_BASE, 32'h0);
    reg_check(ERROR, 32'h1 << ACCESS_REFUSED, 32'hFF, "access_refused while running");
    clear_errors();
    reg_check(STATUS, 32'h1 << COMMIT_VALID, 32'hE, "commit state after refused accesses");
    void'(offer_descriptor(1'b1));
    wait_descriptors_taken(desc_accepted_count + 1);
    void'(queue_burst(1));
    queue_idle_blocks(1);
    wait_drained("burst after refused table and training writes");

    // Commit during a preamble is refused and the measurement goes on unharmed
    $display("bench: commit during a preamble");
    north_gap_permille = 0;
    void'(offer_descriptor(1'b1));
    void'(offer_descriptor(1'b1));
    wait_descriptors_taken(desc_accepted_count + 2);
    block = new_block(1'b1, 1'b1, PREAMBLE_0);
    queue_beats(block, 0, 10);
    wait_beat(block, 10);
    m_enable_uncertain = 1'b1;
    fork
      begin
        reg_write(CTRL, 32'h2);
        repeat (6) @(posedge clk_dsp);
        m_enabled = 1'b0;
        m_enable_uncertain = 1'b0;
      end
    join_none
    queue_beats(block, 11, 31);
    wait_north_sent();
    wait (!m_enable_uncertain);
    void'(queue_block(1'b1, 1'b0, PREAMBLE_1));
    queue_idle_blocks(1);
    wait_drained("commit during a preamble");
    reg_check(ERROR, 32'h1 << ACCESS_REFUSED, 32'hFF, "access_refused after commit while running");
    reg_check(STATUS, 32'h1 << COMMIT_VALID, 32'hE, "commit state after a refused commit request");
    clear_errors();
    set_enable(1'b1);
    void'(queue_burst(1));
    queue_idle_blocks(1);
    wait_drained("burst after a refused commit request");

    // Write enable and commit together while running, with the north stream paused inside a payload block
    $display("bench: enable and commit in one write while running");
    void'(offer_descriptor(1'b1));
    wait_descriptors_taken(desc_accepted_count + 1);
    void'(queue_burst(0));
    block = new_block(1'b1, 1'b0, RANDOM);
    queue_beats(block, 0, 10);
    wait_beat(block, 10);
    m_enable_uncertain = 1'b1;
    reg_write(CTRL, 32'h3);
    wait_status(COMMIT_BUSY, 1'b0, "answer to a commit request while running");
    reg_check(ERROR, (32'h1 << ACCESS_REFUSED) | (32'h1 << ENABLE_REFUSED), 32'hFF,
              "commit and enable refused in one write while running");
    reg_check(STATUS, 32'h1 << COMMIT_VALID, 32'hE, "commit state after enable and commit while running");

    // Set the enable again before the next sob, since the interface does not say whether a refused enable clears it
    reg_read(CTRL, data);
    $display("bench: CTRL reads %h after the refused enable", data);
    clear_errors();
    set_enable(1'b1);
    queue_beats(block, 11, 31);
    void'(queue_block(1'b1, 1'b0, RANDOM));
    queue_idle_blocks(1);
    wait_drained("burst through enable and commit in one write");
    reg_check(ERROR, 32'h0, 32'hFF, "ERROR after the burst");

    // Enable in the cycle after a commit request is refused
    $display("bench: enable one cycle after commit");
    set_enable(1'b0);
    wait_status(STOPPED, 1'b1, "stop before commit");
    cfg_queue.push_back('{1'b1, CTRL, 32'h2, cfg_next_id});
    cfg_next_id++;
    cfg_access(1'b1, CTRL, 32'h1, unused, acked);
    reg_check(CTRL, 32'h0, 32'h1, "enable refused while committing");
    reg_check(ERROR, 32'h1 << ENABLE_REFUSED, 32'hFF, "enable_refused");
    wait_status(COMMIT_BUSY, 1'b0, "commit end");
    reg_check(STATUS, 32'h5, 32'hF, "commit after a refused enable");

    // Training access during a commit is refused
    reg_write(CTRL, 32'h2);
    reg_write(TRAINING_BASE + 12'h001, 32'h0);
    reg_read(TRAINING_BASE + 12'h001, data);
    if (data != 32'h0) fail($sformatf("TRAINING read during a commit returned %h", data));
    reg_read(STATUS, status);
    if (!status[COMMIT_BUSY]) begin
      fail("bench error: the commit ended before the training accesses, so they did not meet it");
    end
    reg_check(ERROR, (32'h1 << ACCESS_REFUSED) | (32'h1 << ENABLE_REFUSED), 32'hFF, "access_refused during a commit");
    wait_status(COMMIT_BUSY, 1'b0, "commit end");
    reg_check(STATUS, 32'h5, 32'hF, "commit after a refused training access");
    reg_check(TRAINING_BASE + 12'h001, {4'h0, training_beat(0, 1)[27:0]}, 32'hFFFFFFFF,
              "training word kept through a refused write");
    clear_errors();

    // Enable and commit in one write
    reg_write(CTRL, 32'h3);
    reg_check(CTRL, 32'h0, 32'h1, "enable refused with commit");
    wait_status(COMMIT_BUSY, 1'b0, "commit end");
    reg_check(ERROR, 32'h1 << ENABLE_REFUSED, 32'hFF, "enable_refused with commit");
    reg_check(STATUS, 32'h5, 32'hF, "commit with enable");
    clear_errors();

    // Table access while stopped
    reg_write(TABLE_ALL_BASE + 12'h021, 32'hCAFE_F00D);
    for (int lane = 0; lane < lane_count; lane++) begin
      reg_check(TABLE_BASE + 12'(256 * lane + 12'h21), 32'hCAFE_F00D, 32'hFFFFFFFF, "TABLE_ALL write");
    end
    reg_check(TABLE_ALL_BASE + 12'h021, 32'h0, 32'hFFFFFFFF, "TABLE_ALL read");
    reg_check(TABLE_BASE + 12'h200, table_word0[2], 32'hFFFFFFFF, "table word kept through a refused write");

    // Check back-to-back accesses through the bridge, each answered with its own data
    $display("bench: back-to-back table and training accesses");
    requests = '{'{1'b0, TABLE_BASE + 12'h021, 32'h0, 0}, '{1'b0, TABLE_BASE + 12'h200, 32'h0, 0},
                 '{1'b1, TABLE_BASE + 12'h344, 32'h0BAD_CAFE, 0}, '{1'b0, TABLE_BASE + 12'h121, 32'h0, 0},
                 '{1'b0, TABLE_BASE + 12'h344, 32'h0, 0}, '{1'b0, TRAINING_BASE + 12'h045, 32'h0, 0},
                 '{1'b0, TRAINING_BASE + 12'h0E8, 32'h0, 0}};
    expected = '{32'hCAFE_F00D, table_word0[2], 32'h0, 32'hCAFE_F00D, 32'h0BAD_CAFE,
                 {4'h0, training_beat(0, 5)[55:28]}, {4'h0, training_beat(1, 8)[111:84]}};
    cfg_back_to_back(requests, answers);
    foreach (expected[index]) begin
      if (answers[index] != expected[index]) begin
        fail($sformatf("back-to-back request %0d to %h returned %h, expected %h", index, requests[index].address,
                       answers[index], expected[index]));
      end
    end

    // Read back a word of every training macro, away from the addresses that the correlator last used
    for (int macro = 0; macro < macro_count; macro++) begin
      word = training_beat(macro % 2, 3 + 5 * macro);
      reg_check(TRAINING_BASE + 12'(64 * macro + 32 * (macro % 2) + 3 + 5 * macro), {4'h0, word[28 * macro +: 28]},
                32'hFFFFFFFF, $sformatf("training word of macro %0d", macro));
    end
    reg_check(ERROR, 32'h0, 32'hFF, "ERROR after table access while stopped");

    // A training write clears the commit
    $display("bench: training write clears the commit");
    reg_write(TRAINING_BASE + 12'h001, {4'h0, training_beat(0, 1)[27:0]});
    reg_check(STATUS, 32'h1, 32'hF, "commit cleared by a training write");
    m_commit_valid = 1'b0;
    set_enable(1'b1);
    void'(offer_descriptor(1'b1));
    wait_descriptors_taken(desc_accepted_count + 1);
    void'(queue_burst(1));
    queue_idle_blocks(1);
    wait_drained("burst after a training write");
    reg_check(ERROR, 32'h1 << NO_COMMIT, 32'hFF, "no_commit after a training write");
    clear_errors();

    // A mask with one unmasked bin in block 0 is refused
    $display("bench: commit refused");
    set_enable(1'b0);
    wait_status(STOPPED, 1'b1, "stop before a refused commit");
    make_mask(1'b1);
    compute_expected_commit();
    load_training(0, 0);
    commit_training(1'b1);
    set_enable(1'b1);
    void'(offer_descriptor(1'b1));
    wait_descriptors_taken(desc_accepted_count + 1);
    void'(queue_burst(1));
    queue_idle_blocks(1);
    wait_drained("burst after a refused commit");
    clear_errors();

    // Restore the mask and commit again
    set_enable(1'b0);
    wait_status(STOPPED, 1'b1, "stop before commit");
    make_mask(1'b0);
    compute_expected_commit();
    load_training(0, 0);
    commit_training(1'b0);
    set_enable(1'b1);
    void'(offer_descriptor(1'b1));
    wait_descriptors_taken(desc_accepted_count + 1);
    void'(queue_burst(2));
    queue_idle_blocks(1);
    wait_drained("burst after a new commit");
  endtask

  // ---------------------------------------------------------------------------
  // Directed run: minimum-length resets swept over transfers between clocks

  int sweep_step = 2;
  int sweep_iterations = 0;

  function automatic string reset_set_name(int reset_set);
    case (reset_set)
      RESET_DSP: return "rst_dsp_n";
      RESET_MAC: return "rst_mac_n";
      RESET_CFG: return "rst_cfg_n";
      default: return "all resets";
    endcase
  endfunction

  // Fall the pins at a given time, offer the next descriptor and a register read through them
  task automatic sweep_resets_at(input realtime when, input int reset_set, input bit offer);
    int accepted;
    if (when < $realtime) begin
      fail($sformatf("bench error: a reset planned for %0.3f ns lies in the past", when));
      return;
    end
    #(when - $realtime);
    fork
      pulse_resets(reset_set, 1'b1);
      if (offer) begin
        repeat (5) @(negedge clk_mac);
        accepted = desc_accepted_count;
        void'(offer_descriptor(random32() % 2 == 1));
      end
      if (reset_set & RESET_CFG) begin
        repeat (4) @(negedge clk_cfg);
        read_id_through_cfg_reset();
      end
    join
    if (offer && (reset_set & RESET_DSP)) begin
      check_descriptor_after(accepted + 1, dsp_released_at, "rst_dsp_n");
    end else if (offer && (reset_set & RESET_MAC)) begin
      check_descriptor_after(accepted + 1, mac_released_at, "rst_mac_n");
    end
    sweep_iterations++;
  endtask

  task automatic sweep_recover(input int reset_set);
    if (reset_set & RESET_DSP) begin
      recommit();
    end else if (reset_set & RESET_CFG) begin
      set_enable(1'b1);
    end
    while (desc_fifo.size() > 0 || desc_offers.size() > 0 || desc_presenting) begin
      void'(queue_burst(1));
      queue_idle_blocks(1);
      wait_drained("bursts after the reset");
    end
    wait_drained("traffic after the reset");
  endtask

  task automatic sweep_descriptor(input int reset_set, input int offset);
    int moving;
    realtime when;
    wait_dsp_cycles(random_below(40));
    moving = desc_moving_count;
    void'(offer_descriptor(1'b1));

    // Wake in the same time step as the driver's decision, which comes half a clk_mac cycle before the edge
    wait (desc_moving_count > moving);
    when = desc_moving_edge + real'(offset) * dsp_period + 0.05;
    sweep_resets_at(when, reset_set, 1'b1);
    sweep_recover(reset_set);
  endtask

  task automatic sweep_result(input int reset_set, input int offset, inout real latency);
    int block;
    realtime deadline;
    realtime when;
    wait_dsp_cycles(random_below(40));
    void'(offer_descriptor(1'b1));
    wait_descriptors_taken(desc_accepted_count + 1);
    block = queue_burst(0);
    wait_beat(block + 1, 31);
    deadline = m_deadline_time;
    if (latency < 0.0) begin
      // Calibrate the time from the deadline to the edge that moves the result
      wait_drained("calibration burst");
      latency = result_last_edge - deadline;
      $display("bench: a result moves at the MAC port %0.1f ns after its burst's 64th beat", latency);
      return;
    end
    if (reset_set & (RESET_DSP | RESET_MAC)) begin
      result_expect[result_expect.size() - 1].optional = 1'b1;
    end
    when = deadline + latency - 14.0 * dsp_period + real'(offset) * dsp_period + 0.05;

    // A result that meets rst_mac_n alone may count as dropped, so the next one may carry status bit 3
    if ((reset_set & RESET_MAC) && !(reset_set & RESET_DSP)) begin
      m_drop_open = 1'b1;
    end
    sweep_resets_at(when, reset_set, 1'b1);
    sweep_recover(reset_set);
  endtask

  task automatic sweep_access(input int reset_set, input int offset, inout int ack_cycles);
    int lane;
    int word;
    logic [11:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    bit write;
    bit acked;
    int presented;
    realtime when;
    wait_dsp_cycles(random_below(40));
    lane = random_below(8);
    word = 1 + random_below(255);
    address = TABLE_BASE + 12'(256 * lane + word);
    old_value = random32();
    new_value = random32();
    write = random32() % 2 == 1;
    reg_write(address, old_value);

    // Read word 0 of the next lane last, so that a stale answer differs from every allowed one
    reg_check(TABLE_BASE + 12'(256 * ((lane + 1) % 8)), table_word0[(lane + 1) % 8], 32'hFFFFFFFF,
              "table word 0 before a swept access");
    presented = cfg_present_count;
    fork
      cfg_access(write, address, new_value, data, acked);
      if (ack_cycles >= 0) begin
        wait (cfg_present_count > presented);
        when = cfg_present_time + real'(offset) * dsp_period + 0.05;
        sweep_resets_at(when, reset_set, 1'b0);
      end
    join
    if (ack_cycles < 0) begin
      ack_cycles = cfg_last_wait;
      $display("bench: a table access is acknowledged %0d clk_cfg cycles after the request", ack_cycles);
      return;
    end

    // Check the access against what each reset allows
    if (!acked && !(reset_set & RESET_CFG)) begin
      fail($sformatf("table access to %h lost to %s", address, reset_set_name(reset_set)));
    end
    if (acked && !write && data != old_value && !(data == 32'h0 && (reset_set & RESET_DSP))) begin
      fail($sformatf("table read of %h through %s returned %h, expected %h%s", address,
                     reset_set_name(reset_set), data, old_value, (reset_set & RESET_DSP) ? " or 0" : ""));
    end
    repeat (8) @(negedge clk_cfg);
    wait_status(STOPPED, 1'b1, "stop after the reset");
    reg_read(address, data);
    if (write && data != old_value && data != new_value) begin
      fail($sformatf("table word %h holds %h after a write through %s, expected %h or %h", address, data,
                     reset_set_name(reset_set), old_value, new_value));
    end
    if (!write && data != old_value) begin
      fail($sformatf("table word %h changed to %h by a read through %s", address, data, reset_set_name(reset_set)));
    end
    if (!write && reset_set == RESET_MAC && data != old_value) begin
      fail("table read disturbed by rst_mac_n");
    end
    clear_errors();
  endtask

  task automatic run_sweep();
    int reset_sets[4];
    real result_latency;
    int ack_cycles;
    int window;
    directed_setup();
    reset_sets = '{RESET_CFG, RESET_MAC, RESET_DSP, RESET_DSP | RESET_MAC | RESET_CFG};

    // Reset edge in each clk_dsp cycle of a descriptor crossing
    foreach (reset_sets[set_index]) begin
      $display("bench: %s swept over a descriptor transfer", reset_set_name(reset_sets[set_index]));
      for (int offset = 0; offset < 9; offset++) begin
        sweep_descriptor(reset_sets[set_index], offset);
      end
    end

    // Reset edge in each clk_dsp cycle around a result transfer
    result_latency = -1.0;
    sweep_result(0, 0, result_latency);
    foreach (reset_sets[set_index]) begin
      $display("bench: %s swept over a result transfer", reset_set_name(reset_sets[set_index]));
      for (int offset = 0; offset < 18; offset++) begin
        sweep_result(reset_sets[set_index], offset, result_latency);
      end
    end

    // Reset edge over a table access, every sweep_step clk_dsp cycles
    set_enable(1'b0);
    wait_status(STOPPED, 1'b1, "stop before table accesses");
    ack_cycles = -1;
    sweep_access(0, 0, ack_cycles);
    window = int'((real'(ack_cycles) + 1.0) * CFG_PERIOD / dsp_period) + 2;
    foreach (reset_sets[set_index]) begin
      $display("bench: %s swept over a table access, %0d positions", reset_set_name(reset_sets[set_index]),
               (window + sweep_step - 1) / sweep_step);
      for (int offset = seed % sweep_step; offset < window; offset += sweep_step) begin
        sweep_access(reset_sets[set_index], offset, ack_cycles);
      end
    end
    $display("bench: %0d reset sweeps, %0d reset results", sweep_iterations, reset_results_expected);
  endtask

  // ---------------------------------------------------------------------------
  // Checks that report and let the run go on, so that one run shows every failing step

  string part_names = "";
  int checks_failed = 0;
  string first_check_failed = "";

  function automatic bit run_part(input string name);
    string item;
    if (part_names.len() == 0) return 1'b1;
    item = "";
    for (int index = 0; index <= part_names.len(); index++) begin
      if (index == part_names.len() || part_names[index] == ",") begin
        if (item == name) return 1'b1;
        item = "";
      end else begin
        item = {item, part_names.substr(index, index)};
      end
    end
    return 1'b0;
  endfunction

  task automatic check(input bit good, input string message);
    if (!good) begin
      if (checks_failed == 0) first_check_failed = message;
      checks_failed++;
      $display("bench: CHECK FAILED in cycle %0d: %s", dsp_cycle, message);
    end
  endtask

  task automatic end_checks();
    if (checks_failed > 0) begin
      fail($sformatf("%0d checks failed, the first: %s", checks_failed, first_check_failed));
    end
  endtask

  // Queue a burst whose preamble has double the level, and so its own quality
  function automatic int queue_loud_burst(int payload_blocks);
    int block;
    block = queue_block(1'b1, 1'b1, LOUD_PREAMBLE_0);
    void'(queue_block(1'b1, 1'b0, LOUD_PREAMBLE_1));
    for (int index = 0; index < payload_blocks; index++) begin
      void'(queue_block(1'b1, 1'b0, RANDOM));
    end
    return block;
  endfunction

  // ---------------------------------------------------------------------------
  // Directed run: results in burst order behind a complete burst's quality

  task automatic run_result_order();
    int block;
    directed_setup();
    north_gap_permille = 0;
    $display("bench: complete bursts report quality %0d, or %0d with a preamble of double level", expected_quality,
             expected_loud_quality);

    // Send A complete without payload, then B and C cut short in preamble 0, at the full input rate
    if (run_part("aborts")) begin
      $display("bench: burst A complete, then B aborted by C and C aborted by an idle block");
      for (int index = 0; index < 6; index++) begin
        void'(offer_descriptor(1'b1));
      end
      wait_descriptors_taken(desc_accepted_count + 6);
      void'(queue_burst(0));
      void'(queue_block(1'b1, 1'b1, PREAMBLE_0));
      void'(queue_block(1'b1, 1'b1, PREAMBLE_0));
      queue_idle_blocks(1);

      // Alternate the level of the bursts after, so that a quality left over from an earlier burst shows
      void'(queue_loud_burst(1));
      void'(queue_burst(1));
      void'(queue_loud_burst(0));
      queue_idle_blocks(1);
      wait_drained("complete burst followed by two aborted bursts");
    end

    // Clear the enable in A's preamble 1, then send two bursts seen while disabled at once
    if (run_part("disabled")) begin
      $display("bench: enable cleared in preamble 1 of burst A, two bursts seen while disabled follow at once");
      for (int index = 0; index < 3; index++) begin
        void'(offer_descriptor(1'b1));
      end
      wait_descriptors_taken(desc_accepted_count + 3);
      void'(queue_block(1'b1, 1'b1, LOUD_PREAMBLE_0));
      block = new_block(1'b1, 1'b0, LOUD_PREAMBLE_1);
      queue_beats(block, 0, 10);
      wait_beat(block, 10);
      set_enable(1'b0);
      queue_beats(block, 11, 31);
      void'(queue_burst(0));
      void'(queue_burst(0));
      queue_idle_blocks(1);
      wait_drained("complete burst followed by two bursts seen while disabled");

      $display("bench: bursts after the enable is set again");
      set_enable(1'b1);
      for (int index = 0; index < 3; index++) begin
        void'(offer_descriptor(index != 1));
      end
      wait_descriptors_taken(desc_accepted_count + 3);
      void'(queue_burst(1));
      void'(queue_loud_burst(1));
      void'(queue_burst(0));
      queue_idle_blocks(1);
      wait_drained("bursts after the enable is set again");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Directed run: STATUS.stopped and table writes while bursts arrive disabled

  task automatic poll_stopped(inout int polls, input string when);
    logic [31:0] data;
    reg_read(STATUS, data);
    polls++;
    check(data[STOPPED] == 1'b1,
          $sformatf("STATUS read %h in poll %0d %s: STATUS.stopped must stay 1 while CTRL.enable is 0, since no burst is taken",
                    data, polls, when));
  endtask

  task automatic run_stopped_disabled();
    bit traffic_done;
    int polls;
    int round;
    logic [7:0] words[$];
    logic [31:0] values[$];
    logic [7:0] word;
    logic [31:0] value;
    logic [31:0] data;
    int lane;
    directed_setup();
    north_gap_permille = 0;
    set_enable(1'b0);
    wait_status(STOPPED, 1'b1, "stop before bursts seen while disabled");
    clear_errors();
    reg_check(ERROR, 32'h0, 32'hFF, "ERROR before bursts seen while disabled");
    traffic_done = 1'b0;
    polls = 0;
    round = 0;
    fork
      begin
        // Send eight bursts of two blocks back to back, their descriptors queued ahead
        $display("bench: eight bursts seen while disabled, back to back, descriptors queued ahead");
        for (int index = 0; index < 8; index++) begin
          void'(offer_descriptor(index % 2 == 0));
        end
        wait_descriptors_taken(desc_accepted_count + 8);
        for (int index = 0; index < 8; index++) begin
          void'(queue_burst(0));
        end
        wait_north_sent();

        // Hand over each descriptor just before its burst
        $display("bench: six bursts seen while disabled, each after its own descriptor");
        for (int index = 0; index < 6; index++) begin
          void'(offer_descriptor(index % 2 == 1));
          wait_descriptors_taken(desc_accepted_count + 1);
          void'(queue_burst(0));
          wait_north_sent();
        end
        queue_idle_blocks(1);
        wait_drained("bursts seen while disabled");
        traffic_done = 1'b1;
      end
      begin
        // Poll STATUS and write a TABLE_ALL word each round, read back in one lane
        while (!traffic_done) begin
          poll_stopped(polls, "during bursts seen while disabled");
          word = 8'(16 + round);
          value = random32();
          reg_write(TABLE_ALL_BASE + 12'(word), value);
          words.push_back(word);
          values.push_back(value);
          poll_stopped(polls, "during bursts seen while disabled");
          lane = round % 8;
          reg_read(TABLE_BASE + 12'(256 * lane + word), data);
          check(data == value, $sformatf("TABLE word %h of lane %0d read %h right after a TABLE_ALL write of %h while disabled; expected the written word",
                                         word, lane, data, value));
          round++;
          if (round > 200) fail("bench error: bursts seen while disabled did not end");
        end
      end
    join
    $display("bench: %0d STATUS polls and %0d TABLE_ALL writes during the bursts", polls, round);

    // Read back every written word in every lane
    foreach (words[index]) begin
      string wrong;
      wrong = "";
      for (lane = 0; lane < lane_count; lane++) begin
        reg_read(TABLE_BASE + 12'(256 * lane + words[index]), data);
        if (data != values[index]) wrong = {wrong, $sformatf(" %0d (%h)", lane, data)};
      end
      check(wrong.len() == 0, $sformatf("TABLE word %h reads wrong after the bursts in lanes%s; the TABLE_ALL write of %h must have been done",
                                        words[index], wrong, values[index]));
    end
    reg_read(ERROR, data);
    check(data[ACCESS_REFUSED] == 1'b0,
          $sformatf("ERROR read %h: ERROR.access_refused must stay 0, since every table access came while STATUS.stopped was 1", data));
    check(data[7:0] == 8'h0, $sformatf("ERROR read %h after bursts seen while disabled, expected 0", data));
    poll_stopped(polls, "after the bursts");
    end_checks();

    // Enable again and run a burst
    clear_errors();
    set_enable(1'b1);
    void'(offer_descriptor(1'b1));
    wait_descriptors_taken(desc_accepted_count + 1);
    void'(queue_burst(1));
    queue_idle_blocks(1);
    wait_drained("burst after the bursts seen while disabled");
  endtask

  // ---------------------------------------------------------------------------
  // Directed run: table and training writes offered across the end of rst_dsp_n

  task automatic write_through_dsp_reset(input logic [11:0] address, input logic [31:0] old_value,
                                         input logic [31:0] new_value, input bit early, input string what);
    logic [31:0] data;
    logic [31:0] expected;
    bit acked;
    string offered;
    offered = early ? "raised 25 to 35 ns before rst_dsp_n rises" : "first sampled on the second clk_cfg edge after rst_dsp_n rises";
    $display("bench: %s write to %h %s", what, address, offered);
    reg_write(address, old_value);
    reg_check(address, old_value, 32'hFFFFFFFF, $sformatf("%s word before rst_dsp_n", what));
    fork
      dsp_reset_pulse(DSP_RESET_NS, 1'b0);
      begin
        if (early) begin
          // Queue the request, which the host presents on the next falling clk_cfg edge
          #(DSP_RESET_NS - 35.0);
        end else begin
          // Queue it on the first rising edge after the pin rises, so the second edge samples it first
          wait (rst_dsp_n === 1'b0);
          wait (rst_dsp_n === 1'b1);
          @(posedge clk_cfg);
        end
        cfg_access(1'b1, address, new_value, data, acked);
      end
    join
    check(acked, $sformatf("%s write to %h %s was not acknowledged", what, address, offered));
    if (cfg_ack_release_edges < 0) begin
      check(1'b0, $sformatf("%s write to %h %s: cfg_ack came while rst_dsp_n was low; it must stay low until the bridge's clk_cfg copy of rst_dsp_n is inactive",
                            what, address, offered));
    end else begin
      // The bridge's copy is released on the second edge, so the access can leave on the third, and its answer
      // needs two more edges through the answer synchronizer
      check(cfg_ack_release_edges >= 5,
            $sformatf("%s write to %h %s: cfg_ack was raised on clk_cfg edge %0d after rst_dsp_n rose, before the access could have crossed to clk_dsp; with the bridge in reset up to edge 2, cfg_ack must stay low up to edge 5",
                      what, address, offered, cfg_ack_release_edges));
    end

    // Read the word back once the bridge has surely left reset, so that the read itself is not offered early
    repeat (4) @(negedge clk_cfg);
    expected = address < TABLE_ALL_BASE ? {4'h0, new_value[27:0]} : new_value;
    reg_read(address, data);
    check(data == expected, $sformatf("%s word %h reads %h after a write of %h %s; the write must be done once the bridge leaves reset",
                                      what, address, data, new_value, offered));
    reg_read(ERROR, data);
    check(data[7:0] == 8'h0, $sformatf("ERROR read %h after the %s write through rst_dsp_n, expected 0", data, what));
  endtask

  task automatic run_access_after_reset();
    directed_setup();
    set_enable(1'b0);
    wait_status(STOPPED, 1'b1, "stop before table writes");
    if (run_part("training")) begin
      write_through_dsp_reset(TRAINING_BASE, 32'h0123_4567, 32'h0765_4300, 1'b0, "TRAINING");
      write_through_dsp_reset(TRAINING_BASE, 32'h0123_4567, 32'h0765_4300, 1'b1, "TRAINING");
    end
    if (run_part("table")) begin
      write_through_dsp_reset(TABLE_BASE + 12'h567, 32'h89AB_CDEF, 32'h7654_3210, 1'b0, "TABLE");
      write_through_dsp_reset(TABLE_BASE + 12'h567, 32'h89AB_CDEF, 32'h1357_9BDF, 1'b1, "TABLE");
    end
    end_checks();

    // Restore the training word, commit and run a burst
    reg_write(TRAINING_BASE, {4'h0, training_beat(0, 0)[27:0]});
    commit_training(1'b0);
    set_enable(1'b1);
    void'(offer_descriptor(1'b1));
    wait_descriptors_taken(desc_accepted_count + 1);
    void'(queue_burst(1));
    queue_idle_blocks(1);
    wait_drained("burst after the writes through rst_dsp_n");
  endtask

  // ---------------------------------------------------------------------------
  // Directed run: error events of one kind close together

  task automatic run_event_pairs();
    int block;
    logic [31:0] data;
    directed_setup();
    north_gap_permille = 0;

    if (run_part("dropped")) begin
      // Fill the result FIFO with the results of eight bursts without a descriptor, 64 cycles apart
      $display("bench: result FIFO filled with mac_res_ready low");
      result_ready_mode = 2;
      for (int index = 0; index < 8; index++) begin
        void'(queue_burst(0));
      end
      queue_idle_blocks(1);
      wait_north_sent();
      wait_dsp_cycles(200);
      repeat (8) @(negedge clk_cfg);
      reg_read(ERROR, data);
      check(data[7:0] == 8'h1 << NO_DESCRIPTOR,
            $sformatf("ERROR read %h after eight bursts without a descriptor, expected only no_descriptor (02)", data));
      reg_check(DROP_COUNT, 32'h0, 32'hFFFF, "DROP_COUNT with the result FIFO just filled");
      clear_errors();
      reg_check(ERROR, 32'h0, 32'hFF, "ERROR cleared before the drops");

      // Send four rounds of a complete burst and a burst aborted in preamble 0 by the next first block
      $display("bench: four rounds of a complete burst and a burst aborted in preamble 0, every result dropped");
      for (int index = 0; index < 8; index++) begin
        void'(offer_descriptor(1'b1));
      end
      wait_descriptors_taken(desc_accepted_count + 8);
      for (int index = 0; index < 4; index++) begin
        void'(queue_burst(0));
        void'(queue_block(1'b1, 1'b1, PREAMBLE_0));
      end

      // End the last round with a first block that finds no descriptor and returns nothing
      void'(queue_block(1'b1, 1'b1, PREAMBLE_0));
      queue_idle_blocks(1);
      wait_north_sent();
      wait_dsp_cycles(200);
      repeat (8) @(negedge clk_cfg);
      if (result_expect.size() != 16) begin
        fail($sformatf("bench error: %0d results expected with the FIFO full, not 16", result_expect.size()));
      end
      repeat (8) result_expect.delete(result_expect.size() - 1);
      m_drop_flag = 1'b1;
      reg_read(DROP_COUNT, data);
      check(data[15:0] == 16'd8, $sformatf("DROP_COUNT read %0d after eight results were dropped, two in each round; expected 8",
                                           data[15:0]));
      reg_read(ERROR, data);
      check(data[RESULT_DROPPED] == 1'b1,
            $sformatf("ERROR read %h after eight results were dropped; ERROR.result_dropped must be 1", data));
      check(data[7:0] == 8'h1 << RESULT_DROPPED, $sformatf("ERROR read %h after the drops, expected only result_dropped (04)",
                                                           data));

      // Take the eight held results, then one that reports the drops in status bit 3
      result_ready_mode = 0;
      wait_drained("eight results held in the full FIFO");
      void'(offer_descriptor(1'b1));
      wait_descriptors_taken(desc_accepted_count + 1);
      void'(queue_burst(1));
      queue_idle_blocks(1);
      wait_drained("result after the drops");
      reg_write(DROP_COUNT, 32'h0);
      clear_errors();
    end

    if (run_part("no_commit")) begin
      // Clear the commit with a training write of the same word
      $display("bench: complete burst and a burst seen while disabled, both without a valid commit");
      set_enable(1'b0);
      wait_status(STOPPED, 1'b1, "stop before a training write");
      reg_write(TRAINING_BASE, {4'h0, training_beat(0, 0)[27:0]});
      reg_check(STATUS, 32'h1, 32'hF, "commit cleared by a training write");
      m_commit_valid = 1'b0;
      set_enable(1'b1);
      clear_errors();
      reg_check(ERROR, 32'h0, 32'hFF, "ERROR cleared before the no_commit pair");

      // End A's preamble with the enable cleared, so B takes its descriptor and returns its result at once
      void'(offer_descriptor(1'b1));
      void'(offer_descriptor(1'b1));
      wait_descriptors_taken(desc_accepted_count + 2);
      void'(queue_block(1'b1, 1'b1, PREAMBLE_0));
      block = new_block(1'b1, 1'b0, PREAMBLE_1);
      queue_beats(block, 0, 10);
      wait_beat(block, 10);
      set_enable(1'b0);
      queue_beats(block, 11, 31);
      void'(queue_burst(0));
      queue_idle_blocks(1);
      wait_drained("complete burst and a burst seen while disabled without a valid commit");
      repeat (8) @(negedge clk_cfg);
      reg_read(ERROR, data);
      check(data[NO_COMMIT] == 1'b1,
            $sformatf("ERROR read %h after two results without a valid commit; ERROR.no_commit must be 1", data));
      clear_errors();
      commit_training(1'b0);
      set_enable(1'b1);
    end
    end_checks();

    void'(offer_descriptor(1'b1));
    wait_descriptors_taken(desc_accepted_count + 1);
    void'(queue_burst(1));
    queue_idle_blocks(1);
    wait_drained("burst after the event pairs");
  endtask

  // ---------------------------------------------------------------------------
  // Main

  initial begin : main
    string names[$];
    string name;
    string tests[$];
    real period;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_names));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sweep_step=%d", sweep_step));
    void'($value$plusargs("part=%s", part_names));
    void'($value$plusargs("backlog_check=%d", backlog_check));
    if ($value$plusargs("period_ns=%f", period)) begin
      dsp_period = period;
    end
    prng_state = 32'h9E37_79B9 ^ seed;
    if (prng_state == 32'h0) prng_state = 32'h1;
    dsp_phase = 0.1 + real'(random_below(800)) / 1000.0;
    mac_phase = real'(random_below(3200)) / 1000.0;
    cfg_phase = real'(random_below(10000)) / 1000.0;
    scan_phase = real'(random_below(10000)) / 1000.0;
    // Split a comma list of tests, which run one after the other
    name = "";
    for (int index = 0; index <= test_name.len(); index++) begin
      if (index == test_name.len() || test_name[index] == ",") begin
        if (name.len() > 0) tests.push_back(name);
        name = "";
      end else begin
        name = {name, test_name.substr(index, index)};
      end
    end
    watchdog_us = 0;
    foreach (tests[index]) begin
      watchdog_us += tests[index] == "sweep" ? 400 : 200;
    end
    $display("bench: test %s, case %s, seed %0d, clk_dsp period %0.6f ns", test_name, case_names, seed, dsp_period);
    clocks_started = 1'b1;
    result_ready_mode = 0;

    #1;
    if (!assertions_live) begin
      fail("assertions are not compiled in");
    end

    if (tests.size() == 0) fail("+test= names no test");
    foreach (tests[test_index]) begin
      north_gap_permille = 0;
      north_hold_model = 1'b0;
      result_ready_mode = 0;
      case (tests[test_index])
        "workload": begin
          run_workload();
        end
        "case": begin
          // Split a comma list of cases
          name = "";
          for (int index = 0; index < case_names.len(); index++) begin
            if (case_names[index] == ",") begin
              names.push_back(name);
              name = "";
            end else begin
              name = {name, case_names.substr(index, index)};
            end
          end
          if (name.len() > 0) names.push_back(name);
          if (names.size() == 0) fail("+case= names no case");
          result_ready_mode = 1;
          foreach (names[index]) begin
            run_case(names[index]);
          end
        end
        "pairing": begin
          north_gap_permille = 30;
          north_hold_model = 1'b1;
          run_pairing();
        end
        "resets": begin
          north_hold_model = 1'b1;
          run_resets();
        end
        "commit": begin
          north_gap_permille = 30;
          north_hold_model = 1'b1;
          run_commit();
        end
        "sweep": begin
          north_gap_permille = 0;
          run_sweep();
        end
        "result_order": begin
          run_result_order();
        end
        "stopped_disabled": begin
          run_stopped_disabled();
        end
        "access_after_reset": begin
          run_access_after_reset();
        end
        "event_pairs": begin
          run_event_pairs();
        end
        default: begin
          fail($sformatf("unknown +test=%s", tests[test_index]));
        end
      endcase
    end

    // Nothing may be left over
    wait_drained("end of run");
    wait_dsp_cycles(600);
    check_no_stray_result();
    if (mandatory_results() > 0 || south_expect.size() > 0) begin
      fail($sformatf("%0d results and %0d south beats still expected at the end", mandatory_results(),
                     south_expect.size()));
    end
    $display("bench: %0d south beats and %0d results checked", south_checked, results_received);
    $display("BENCH PASS");
    $finish;
  end

endmodule
