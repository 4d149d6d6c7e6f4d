// =============================================================================
// skipper_dcp_tb.sv    Self-checking testbench of the channel predictor
// =============================================================================

`timescale 1ns/1ps

module skipper_dcp_tb;

  // ---------------------------------------------------------------------------
  // Script operations
  // ---------------------------------------------------------------------------

  localparam logic [7:0] OP_END         = 8'h00;
  localparam logic [7:0] OP_SOUND       = 8'h01;
  localparam logic [7:0] OP_IDLE        = 8'h02;
  localparam logic [7:0] OP_EXPECT      = 8'h03;
  localparam logic [7:0] OP_ORDER       = 8'h04;
  localparam logic [7:0] OP_WAIT_USER   = 8'h05;
  localparam logic [7:0] OP_WAIT_DRAIN  = 8'h06;
  localparam logic [7:0] OP_WRITE       = 8'h07;
  localparam logic [7:0] OP_READ        = 8'h08;
  localparam logic [7:0] OP_POLL        = 8'h09;
  localparam logic [7:0] OP_RESET       = 8'h0A;
  localparam logic [7:0] OP_COMMIT_RESET = 8'h0D;
  localparam logic [7:0] OP_COMMIT_BEAT = 8'h0E;
  localparam logic [7:0] OP_WAIT_ANY    = 8'h0F;
  localparam logic [7:0] OP_GROUP       = 8'h10;
  localparam logic [7:0] OP_MARK        = 8'h11;
  localparam logic [7:0] OP_UPSTREAM    = 8'h12;
  localparam logic [7:0] OP_QUEUE_FULL  = 8'h13;
  localparam logic [7:0] OP_LATENCY     = 8'h14;
  localparam logic [7:0] OP_FLUSH       = 8'h15;
  localparam logic [7:0] OP_WATCHDOG    = 8'h16;
  localparam logic [7:0] OP_NOTE        = 8'h17;
  localparam logic [7:0] OP_WAIT_BEAT   = 8'h18;
  localparam logic [7:0] OP_COMMIT_END  = 8'h19;
  localparam logic [7:0] OP_CHAIN_CUT   = 8'h1A;
  localparam logic [7:0] OP_APB_CUT     = 8'h1B;
  localparam logic [7:0] OP_STATUS_CUT  = 8'h1C;
  localparam logic [7:0] OP_OVERRUN_CUT = 8'h1D;
  localparam logic [7:0] OP_COMMIT_WATCH = 8'h1E;
  localparam logic [7:0] OP_COMMIT_JOIN = 8'h1F;
  localparam logic [7:0] OP_STATUS_RISE = 8'h20;
  localparam logic [7:0] OP_COMMIT_LONGEST = 8'h21;

  localparam int SCRIPT_DEPTH = 131072;
  localparam int RING         = 256;
  localparam int COMMIT_WAIT  = 4 * 256 * 128 + 4096;
  localparam logic [31:0] STATUS_CORE_FLAGS = 32'h0000_0FF4;

  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS  = 12'h008;
  localparam logic [11:0] ADDR_GAIN    = 12'h00C;
  localparam logic [31:0] ID_VALUE     = 32'h4443_5001;
  localparam logic [15:0] GAIN_RESET   = 16'h0100;
  localparam logic [15:0] PROBE_USER_TAG = 16'hF800;

  localparam real PCLK_PERIOD = 10.0;
  localparam real PCLK_PHASE  = 3.142;
  localparam real RESET_LENGTH_NS = 40.0;

  // ---------------------------------------------------------------------------
  // Clocks and pins
  // ---------------------------------------------------------------------------

  real period_ns = 0.7407;
  real half_ns   = 0.37035;

  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n;
  logic presetn;

  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        sounding_in_valid   = 1'b0;
  logic [15:0] sounding_in_tag     = '0;
  logic [63:0] sounding_in_data    = '0;
  logic        prediction_in_valid = 1'b0;
  logic [15:0] prediction_in_tag   = '0;
  logic [63:0] prediction_in_data  = '0;
  logic        sounding_out_valid;
  logic [15:0] sounding_out_tag;
  logic [63:0] sounding_out_data;
  logic        prediction_out_valid;
  logic [15:0] prediction_out_tag;
  logic [63:0] prediction_out_data;

  logic       test_mode = 1'b0;
  logic       scan_en   = 1'b0;
  logic [7:0] scan_in   = '0;
  logic [7:0] scan_out;

  // Both resets are low from power-up. They are set at time 0 rather than
  // declared low, so that from a random start they fall as a four-state pin
  // would, and a register cleared on that edge is cleared before any clock.
  initial begin
    rst_n   = 1'b0;
    presetn = 1'b0;
  end

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      half_ns = period_ns / 2.0;
    end
    forever begin
      #(half_ns) clk = ~clk;
    end
  end

  initial begin
    #(PCLK_PHASE);
    forever begin
      pclk = ~pclk;
      #(PCLK_PERIOD / 2.0);
    end
  end

  skipper_dcp dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .pclk                 (pclk),
    .presetn              (presetn),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .sounding_in_valid    (sounding_in_valid),
    .sounding_in_tag      (sounding_in_tag),
    .sounding_in_data     (sounding_in_data),
    .prediction_in_valid  (prediction_in_valid),
    .prediction_in_tag    (prediction_in_tag),
    .prediction_in_data   (prediction_in_data),
    .sounding_out_valid   (sounding_out_valid),
    .sounding_out_tag     (sounding_out_tag),
    .sounding_out_data    (sounding_out_data),
    .prediction_out_valid (prediction_out_valid),
    .prediction_out_tag   (prediction_out_tag),
    .prediction_out_data  (prediction_out_data),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------

  string       test_name = "";
  int unsigned random_state = 32'h1234_5678;
  int          errors = 0;
  int          cycle = 0;
  int          pclk_cycle = 0;
  int          watchdog_cycles = 0;
  bit          finished = 1'b0;

  logic [127:0] script [0:SCRIPT_DEPTH-1];

  int expected_queue [32][$];
  int order_queue [$];
  int user_consumed [int];
  int segment_consumed [int];
  int group_seen [int];
  int segment = 0;
  int tag_seen [int];
  int tag_edge [int];

  int own_beats = 0;
  int transforms_seen [32];
  int bad_beats [int];
  int upstream_beats = 0;
  int sounding_beats = 0;
  int last_own_edge = 0;
  real last_own_ns = 0.0;

  // chain history, indexed by the rising edge that samples the value
  logic        sounding_valid_ring   [RING];
  logic [15:0] sounding_tag_ring     [RING];
  logic [63:0] sounding_data_ring    [RING];
  logic        prediction_valid_ring [RING];
  logic [15:0] prediction_tag_ring   [RING];
  logic [63:0] prediction_data_ring  [RING];
  logic        reset_ring            [RING];
  logic        own_ring              [RING];

  int  reset_edges = 0;
  bit  chain_checks = 1'b0;

  // requests from the script thread to the chain driver
  bit          sound_request = 1'b0;
  logic [15:0] sound_request_tag;
  logic [63:0] sound_request_data;
  bit          sound_request_mark = 1'b0;
  bit          upstream_request = 1'b0;
  logic [15:0] upstream_request_tag;
  logic [63:0] upstream_request_data;
  int          upstream_density = 0;
  bit          free_armed = 1'b0;
  int          free_edge = 0;

  // burst and latency figures
  int  burst_first_edge = 0;
  real burst_first_ns = 0.0;
  logic [63:0] probe_sounding_data;
  logic [63:0] probe_prediction_data;
  int  probe_sounding_edge = -1;
  int  probe_prediction_edge = -1;
  int  latency_min = 1000;
  int  latency_max = -1;
  int  latency_probes = 0;

  // commit steps timed from the end of the last transform
  int  commit_steps = 0;
  int  commit_staged = 0;
  int  commit_discarded = 0;
  int  commit_applied = 0;

  // APB
  event apb_setup_event;
  int   presetn_high_edges = 0;
  int   presetn_low_edges = 0;
  bit   apb_checks = 1'b0;

  // rising clk edges, for reset edges placed against them
  real clk_rise_ns = 0.0;
  real clk_rise_period_ns = 0.7407;

  // COMMIT_PENDING watch beside the script
  bit commit_watching = 1'b0;
  int commit_longest  = 0;

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    end else if (errors == 41) begin
      $display("ERROR further errors not shown");
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE  cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [63:0] random64();
    logic [63:0] value;
    value[63:32] = random32();
    value[31:0]  = random32();
    return value;
  endfunction

  function automatic string sample_text(logic [31:0] sample);
    return $sformatf("(%0d,%0d)", $signed(sample[31:16]), $signed(sample[15:0]));
  endfunction

  function automatic string beat_text(logic [15:0] tag, logic [63:0] data);
    return $sformatf("user %0d bin %0d beat %0d tag %04h %s %s", tag[15:11], tag[10:3], tag[2], tag,
                     sample_text(data[31:0]), sample_text(data[63:32]));
  endfunction

  // ---------------------------------------------------------------------------
  // Expected own predictions
  // ---------------------------------------------------------------------------

  function automatic int line_segment(int index);
    return int'(script[index][119:96]);
  endfunction

  function automatic int line_group(int index);
    return int'(script[index][79:64]);
  endfunction

  function automatic int count_of(ref int table_[int], input int key);
    if (table_.exists(key)) begin
      return table_[key];
    end
    return 0;
  endfunction

  function automatic void add_count(ref int table_[int], input int key, input int amount);
    if (table_.exists(key)) begin
      table_[key] = table_[key] + amount;
    end else begin
      table_[key] = amount;
    end
  endfunction

  function automatic void own_beat(int edge_, logic [15:0] tag, logic [63:0] data);
    int user;
    int index;
    int group_;
    logic [15:0] expected_tag;
    logic [63:0] expected_data;

    user = int'(tag[15:11]);
    own_beats++;
    last_own_edge = edge_;
    last_own_ns = $realtime + half_ns;
    own_ring[edge_ % RING] = 1'b1;
    add_count(tag_seen, segment * 65536 + int'(tag), 1);
    tag_edge[segment * 65536 + int'(tag)] = edge_;

    if (tag[1:0] != 2'b00) begin
      fail($sformatf("own beat with tag bits 1:0 set: %s", beat_text(tag, data)));
    end

    while (expected_queue[user].size() > 0 && line_segment(expected_queue[user][0]) < segment) begin
      void'(expected_queue[user].pop_front());
    end
    if (expected_queue[user].size() == 0 || line_segment(expected_queue[user][0]) != segment) begin
      fail($sformatf("unexpected own beat: %s", beat_text(tag, data)));
      return;
    end

    index = expected_queue[user].pop_front();
    expected_tag  = script[index][95:80];
    expected_data = script[index][63:0];
    group_ = line_group(index);
    if (tag[10:2] == 9'd0) begin
      transforms_seen[user]++;
    end
    if (tag != expected_tag || data != expected_data) begin
      fail($sformatf("own beat mismatch: got %s, expected %s", beat_text(tag, data),
                     beat_text(expected_tag, expected_data)));
      add_count(bad_beats, user * 65536 + transforms_seen[user], 1);
    end

    if (group_ != 0) begin
      add_count(group_seen, group_ * 32 + user, 1);
      return;
    end
    add_count(user_consumed, segment * 32 + user, 1);
    add_count(segment_consumed, segment, 1);

    // transform order
    if (tag[10:2] == 9'd0) begin
      if (order_queue.size() == 0 || line_segment(order_queue[0]) != segment) begin
        fail($sformatf("transform of user %0d started with none expected", user));
      end else begin
        index = order_queue.pop_front();
        if (int'(script[index][84:80]) != user) begin
          fail($sformatf("transform order: user %0d started, user %0d expected (round robin)",
                         user, int'(script[index][84:80])));
        end
      end
    end
  endfunction

  function automatic void preload();
    int index;
    for (index = 0; index < SCRIPT_DEPTH; index++) begin
      if (script[index][127:120] == OP_END) begin
        break;
      end
      if (script[index][127:120] == OP_EXPECT) begin
        expected_queue[int'(script[index][95:91])].push_back(index);
      end
      if (script[index][127:120] == OP_ORDER) begin
        order_queue.push_back(index);
      end
    end
  endfunction

  function automatic void flush_segment();
    int user;
    int dropped;
    dropped = 0;
    for (user = 0; user < 32; user++) begin
      while (expected_queue[user].size() > 0 && line_segment(expected_queue[user][0]) <= segment) begin
        if (line_group(expected_queue[user][0]) == 0) begin
          dropped++;
        end
        void'(expected_queue[user].pop_front());
      end
    end
    while (order_queue.size() > 0 && line_segment(order_queue[0]) <= segment) begin
      void'(order_queue.pop_front());
    end
    if (dropped > 0) begin
      note($sformatf("segment %0d closed with %0d expected beats cut off by the core reset", segment, dropped));
    end
    segment++;
  endfunction

  function automatic void check_group(int group_, int mode, int minimum);
    int user;
    int users;
    int chosen;
    int index;
    int kept [$];
    users = 0;
    chosen = -1;
    for (user = 0; user < 32; user++) begin
      if (count_of(group_seen, group_ * 32 + user) > 0) begin
        users++;
        chosen = user;
      end
    end
    if (users > 1) begin
      fail($sformatf("outcome group %0d: %0d users produced predictions, one at most allowed", group_, users));
    end else if (users == 0 && mode == 1) begin
      fail($sformatf("outcome group %0d: neither allowed outcome produced predictions", group_));
    end else if (users == 1 && count_of(group_seen, group_ * 32 + chosen) < minimum) begin
      fail($sformatf("outcome group %0d: user %0d gave %0d beats, %0d expected", group_, chosen,
                     count_of(group_seen, group_ * 32 + chosen), minimum));
    end
    note($sformatf("outcome group %0d: %s", group_, users == 0 ? "no transform" :
                   $sformatf("user %0d", chosen)));

    for (user = 0; user < 32; user++) begin
      kept.delete();
      for (index = 0; index < expected_queue[user].size(); index++) begin
        if (line_group(expected_queue[user][index]) != group_) begin
          kept.push_back(expected_queue[user][index]);
        end
      end
      expected_queue[user] = kept;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Chain driver and monitor
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (clk_rise_ns > 0.0) begin
      clk_rise_period_ns = $realtime - clk_rise_ns;
    end
    clk_rise_ns = $realtime;
  end

  always @(posedge clk) begin
    reset_ring[(cycle + 1) % RING] = rst_n;
    if (!rst_n) begin
      reset_edges++;
    end
    cycle <= cycle + 1;
  end

  function automatic bit live(int edge_);
    return reset_ring[edge_ % RING] && reset_ring[(edge_ + RING - 1) % RING] &&
           reset_ring[(edge_ + RING - 2) % RING];
  endfunction

  task automatic check_chains(int edge_);
    int  source;
    bit  moved;
    source = (edge_ + RING - 3) % RING;
    moved = live(edge_ - 1) && live(edge_ - 2) && live(edge_ - 3);

    if ($isunknown(sounding_out_valid) || $isunknown(prediction_out_valid)) begin
      fail("chain output valid unknown");
    end
    if (scan_out !== 8'h00) begin
      fail($sformatf("scan_out %02h with test_mode low", scan_out));
    end
    own_ring[edge_ % RING] = 1'b0;

    // east stage in reset
    if (!live(edge_ - 1)) begin
      if (sounding_out_valid !== 1'b0 || sounding_out_tag !== 16'd0 || sounding_out_data !== 64'd0) begin
        fail($sformatf("sounding_out not cleared while the core is in reset: valid %b tag %h data %h",
                       sounding_out_valid, sounding_out_tag, sounding_out_data));
      end
      if (prediction_out_valid !== 1'b0 || prediction_out_tag !== 16'd0 || prediction_out_data !== 64'd0) begin
        fail($sformatf("prediction_out not cleared while the core is in reset: valid %b tag %h data %h",
                       prediction_out_valid, prediction_out_tag, prediction_out_data));
      end
      return;
    end

    // rst_n asserted since the last rising edge
    if (rst_n !== 1'b1) begin
      if (sounding_out_valid !== 1'b0 || prediction_out_valid !== 1'b0) begin
        fail($sformatf("chain outputs valid after rst_n fell: sounding %b prediction %b", sounding_out_valid,
                       prediction_out_valid));
      end
      return;
    end

    // sounding chain
    if (moved && sounding_valid_ring[source]) begin
      if (sounding_out_valid !== 1'b1 || sounding_out_tag !== sounding_tag_ring[source] ||
          sounding_out_data !== sounding_data_ring[source]) begin
        fail($sformatf("sounding beat from edge %0d not forwarded 3 cycles later: expected %04h %016h, got valid %b %04h %016h",
                       edge_ - 3, sounding_tag_ring[source], sounding_data_ring[source],
                       sounding_out_valid, sounding_out_tag, sounding_out_data));
      end else begin
        sounding_beats++;
      end
    end else if (sounding_out_valid !== 1'b0) begin
      fail($sformatf("sounding_out valid with no beat taken 3 cycles earlier: %04h %016h",
                     sounding_out_tag, sounding_out_data));
    end

    // prediction chain: upstream beats pass, own beats use idle cycles
    if (moved && prediction_valid_ring[source]) begin
      if (prediction_out_valid !== 1'b1 || prediction_out_tag !== prediction_tag_ring[source] ||
          prediction_out_data !== prediction_data_ring[source]) begin
        fail($sformatf("upstream prediction from edge %0d not forwarded 3 cycles later: expected %04h %016h, got valid %b %04h %016h",
                       edge_ - 3, prediction_tag_ring[source], prediction_data_ring[source],
                       prediction_out_valid, prediction_out_tag, prediction_out_data));
      end else begin
        upstream_beats++;
      end
    end else if (prediction_out_valid === 1'b1) begin
      if ($isunknown(prediction_out_tag) || $isunknown(prediction_out_data)) begin
        fail("own prediction beat with unknown bits");
      end
      own_beat(edge_, prediction_out_tag, prediction_out_data);
    end

    if (sounding_out_valid === 1'b1 && ($isunknown(sounding_out_tag) || $isunknown(sounding_out_data))) begin
      fail("sounding_out beat with unknown bits");
    end

    // latency probes
    if (probe_sounding_edge >= 0 && sounding_out_valid === 1'b1 && sounding_out_data === probe_sounding_data) begin
      latency_min = edge_ - probe_sounding_edge < latency_min ? edge_ - probe_sounding_edge : latency_min;
      latency_max = edge_ - probe_sounding_edge > latency_max ? edge_ - probe_sounding_edge : latency_max;
      latency_probes++;
      probe_sounding_edge = -1;
    end
    if (probe_prediction_edge >= 0 && prediction_out_valid === 1'b1 &&
        prediction_out_data === probe_prediction_data) begin
      latency_min = edge_ - probe_prediction_edge < latency_min ? edge_ - probe_prediction_edge : latency_min;
      latency_max = edge_ - probe_prediction_edge > latency_max ? edge_ - probe_prediction_edge : latency_max;
      latency_probes++;
      probe_prediction_edge = -1;
    end
  endtask

  task automatic drive_chains(int edge_);
    int slot;
    slot = edge_ % RING;

    // sounding chain
    if (sound_request) begin
      sounding_in_valid = 1'b1;
      sounding_in_tag   = sound_request_tag;
      sounding_in_data  = sound_request_data;
      sound_request = 1'b0;
      if (sound_request_mark) begin
        burst_first_edge = edge_;
        burst_first_ns = $realtime + half_ns;
        sound_request_mark = 1'b0;
      end
      if (sound_request_data === probe_sounding_data && probe_sounding_edge == -2) begin
        probe_sounding_edge = edge_;
      end
    end else begin
      sounding_in_valid = 1'b0;
      sounding_in_tag   = random32();
      sounding_in_data  = random64();
    end

    // prediction chain
    if (upstream_request) begin
      prediction_in_valid = 1'b1;
      prediction_in_tag   = upstream_request_tag;
      prediction_in_data  = upstream_request_data;
      upstream_request = 1'b0;
      if (upstream_request_data === probe_prediction_data && probe_prediction_edge == -2) begin
        probe_prediction_edge = edge_;
      end
    end else if (upstream_density > 0 && int'(random32() % 256) < upstream_density) begin
      prediction_in_valid = 1'b1;
      prediction_in_tag   = 16'(random32()) & 16'hFFFC;
      prediction_in_data  = random64();
    end else begin
      prediction_in_valid = 1'b0;
      prediction_in_tag   = random32();
      prediction_in_data  = random64();
      if (free_armed) begin
        free_edge = edge_;
        free_armed = 1'b0;
      end
    end

    sounding_valid_ring[slot]   = sounding_in_valid;
    sounding_tag_ring[slot]     = sounding_in_tag;
    sounding_data_ring[slot]    = sounding_in_data;
    prediction_valid_ring[slot] = prediction_in_valid;
    prediction_tag_ring[slot]   = prediction_in_tag;
    prediction_data_ring[slot]  = prediction_in_data;
  endtask

  // Outputs are sampled and inputs driven on the falling edge, so every value
  // seen here is the one the next rising edge samples. The reset level is
  // taken on the rising edge itself, where no reset edge ever falls.
  always @(negedge clk) begin
    int edge_;
    edge_ = cycle + 1;
    if (reset_edges >= 4) begin
      chain_checks = 1'b1;
    end
    if (chain_checks && !finished) begin
      check_chains(edge_);
    end
    drive_chains(edge_);
  end

  always @(posedge clk) begin
    if (watchdog_cycles > 0 && cycle > watchdog_cycles && !finished) begin
      fail($sformatf("watchdog: run longer than %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  // ---------------------------------------------------------------------------
  // APB monitor and driver
  // ---------------------------------------------------------------------------

  always @(negedge pclk) begin
    pclk_cycle++;
    if (presetn) begin
      presetn_high_edges++;
      presetn_low_edges = 0;
    end else begin
      presetn_low_edges++;
      presetn_high_edges = 0;
    end
    if (presetn_low_edges >= 2) begin
      apb_checks = 1'b1;
    end
    if (apb_checks && !finished) begin
      if ($isunknown(apb_pready) || $isunknown(apb_pslverr)) begin
        fail($sformatf("APB control output unknown: pready %b pslverr %b", apb_pready, apb_pslverr));
      end
      if (presetn_low_edges >= 2 && apb_pready !== 1'b0) begin
        fail("apb_pready high while presetn is asserted");
      end
      if (presetn_high_edges >= 4 && apb_pready !== 1'b1) begin
        fail("apb_pready low with the APB side out of reset");
      end
    end
  end

  task automatic apb_align();
    real phase;
    phase = $realtime - PCLK_PHASE;
    while (phase >= PCLK_PERIOD / 2.0) begin
      phase = phase - PCLK_PERIOD / 2.0;
    end
    if (phase < 0.02 || phase > PCLK_PERIOD / 2.0 - 0.02) begin
      #(0.05);
    end
  endtask

  // With immediate set the setup phase is driven at once, so that it is
  // sampled on the first rising pclk edge from now.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input bit immediate, output logic [31:0] rdata, output bit error_,
                              output bit done, output int waits);
    done = 1'b0;
    error_ = 1'b0;
    rdata = '0;
    waits = 0;
    if (!immediate) begin
      @(negedge pclk);
    end else begin
      apb_align();
    end
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    @(posedge pclk);
    -> apb_setup_event;
    @(negedge pclk);
    apb_penable = 1'b1;
    forever begin
      if (!presetn && !immediate) begin
        break;
      end
      if (apb_pready === 1'b1) begin
        rdata  = apb_prdata;
        error_ = apb_pslverr;
        done   = 1'b1;
        if ($isunknown(apb_pslverr) || (!write && $isunknown(apb_prdata))) begin
          fail($sformatf("APB response with unknown bits at %03h", address));
        end
        break;
      end
      @(negedge pclk);
      waits++;
      if (waits > 2000) begin
        fail($sformatf("APB transfer at %03h never completed", address));
        break;
      end
    end
    if (done) begin
      @(posedge pclk);
    end
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input int expect_error);
    logic [31:0] rdata;
    bit error_;
    bit done;
    int waits;
    apb_transfer(1'b1, address, data, 1'b0, rdata, error_, done, waits);
    if (!done) begin
      fail($sformatf("APB write to %03h did not complete", address));
    end else if (expect_error < 2 && error_ != expect_error[0]) begin
      fail($sformatf("APB write %08h to %03h: pslverr %0d, expected %0d", data, address, error_, expect_error));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error_;
    bit done;
    int waits;
    apb_transfer(1'b0, address, 32'h0, 1'b0, data, error_, done, waits);
    if (!done) begin
      fail($sformatf("APB read of %03h did not complete", address));
    end else if (error_) begin
      fail($sformatf("APB read of %03h gave pslverr", address));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Assertion lands between a rising and a falling clk edge, and the release
  // is moved off any rising edge, so each edge sees one reset level.
  function automatic real assertion_offset(real length_ns, bit randomize);
    real offset;
    real release_phase;
    offset = randomize ? 0.02 + (random32() % 280) / 1000.0 : period_ns / 4.0;
    release_phase = offset + length_ns;
    while (release_phase >= period_ns) begin
      release_phase = release_phase - period_ns;
    end
    if (release_phase < 0.03 || release_phase > period_ns - 0.03) begin
      offset = offset + 0.06;
    end
    return offset;
  endfunction

  task automatic post_release_probes(bit core, bit apb, logic [15:0] gain_probe, logic [15:0] gain_now);
    logic [31:0] rdata;
    bit error_;
    bit done;
    int waits;
    logic [15:0] gain_before;

    apb_transfer(1'b0, ADDR_ID, 32'h0, 1'b1, rdata, error_, done, waits);
    if (!done || error_ || rdata !== ID_VALUE) begin
      fail($sformatf("first APB read after reset: done %0d pslverr %0d data %08h", done, error_, rdata));
    end
    // Release synchronized on the second pclk edge, pready high from the third,
    // so a transfer set up for the first edge takes two wait states.
    if (apb && waits != 2) begin
      fail($sformatf("first APB transfer after presetn took %0d wait states, 2 expected", waits));
    end
    if (!apb && waits != 0) begin
      fail($sformatf("APB read waited %0d cycles with only the core in reset", waits));
    end

    gain_before = apb ? GAIN_RESET : gain_now;
    apb_transfer(1'b1, ADDR_GAIN, {16'h0, gain_probe}, 1'b0, rdata, error_, done, waits);
    if (!core && error_) begin
      fail("GAIN write refused with the core up");
    end
    apb_read(ADDR_GAIN, rdata);
    if (rdata !== {16'h0, error_ ? gain_before : gain_probe}) begin
      fail($sformatf("GAIN %08h after a write with pslverr %0d: expected %04h", rdata, error_,
                     error_ ? gain_before : gain_probe));
    end
  endtask

  task automatic chain_probes();
    int beat;
    for (beat = 0; beat < 4; beat++) begin
      sound_request_tag  = PROBE_USER_TAG | 16'(beat);
      sound_request_data = random64();
      sound_request = 1'b1;
      upstream_request_tag  = PROBE_USER_TAG | 16'(beat << 3);
      upstream_request_data = random64();
      upstream_request = 1'b1;
      @(posedge clk);
    end
  endtask

  task automatic do_reset(logic [127:0] line);
    bit  core;
    bit  apb;
    bit  power_on;
    bit  randomize;
    bit  write_in_reset;
    bit  probes;
    bit  read_in_reset;
    bit  power_check;
    real length_ns;
    real release_ns;
    logic [31:0] rdata;
    bit error_;
    bit done;
    int waits;

    core           = line[64];
    apb            = line[65];
    power_on       = line[66];
    randomize      = line[67];
    write_in_reset = line[68];
    probes         = line[69];
    read_in_reset  = line[70];
    power_check    = line[71];
    length_ns      = real'(line[119:96]);

    if (power_on) begin
      release_ns = length_ns;
      if (power_check) begin
        #(half_ns / 2.0);
        if (sounding_out_valid !== 1'b0 || prediction_out_valid !== 1'b0) begin
          fail($sformatf("chain outputs valid before the first clk edge with rst_n low from power-up: sounding %b prediction %b",
                         sounding_out_valid, prediction_out_valid));
        end
      end
    end else begin
      @(posedge clk);
      #(assertion_offset(length_ns, randomize));
      if (core) rst_n = 1'b0;
      if (apb) presetn = 1'b0;
      release_ns = $realtime + length_ns;
    end

    fork
      begin
        if (write_in_reset) begin
          apb_transfer(1'b1, line[91:80], line[31:0], 1'b1, rdata, error_, done, waits);
          if (!done || !error_) begin
            fail($sformatf("write of %08h to %03h with the core in reset: done %0d pslverr %0d",
                           line[31:0], line[91:80], done, error_));
          end
          if (read_in_reset) begin
            apb_read(ADDR_STATUS, rdata);
            if (rdata !== 32'h0) begin
              fail($sformatf("STATUS %08h with the core in reset, 0 expected", rdata));
            end
          end
          if ($realtime >= release_ns) begin
            fail("APB transfers in reset outlasted the reset");
          end
        end
      end
      begin
        while ($realtime + period_ns < release_ns) begin
          @(posedge clk);
        end
        fork
          begin
            #(release_ns - $realtime);
            if (core) rst_n = 1'b1;
            if (apb) presetn = 1'b1;
            if (probes) begin
              post_release_probes(core, apb, line[47:32], line[63:48]);
            end
          end
          begin
            if (probes) begin
              chain_probes();
            end
          end
        join
      end
    join
  endtask

  task automatic do_commit_reset(logic [127:0] line);
    bit core;
    bit apb;
    int offset;
    logic [31:0] rdata;
    bit error_;
    bit done;
    int waits;
    core   = line[64];
    apb    = line[65];
    offset = int'(line[119:96]);
    fork
      apb_transfer(1'b1, ADDR_CONTROL, line[31:0], 1'b0, rdata, error_, done, waits);
      begin
        @(apb_setup_event);
        repeat (offset) @(posedge clk);
        #(assertion_offset(40.0, 1'b0));
        if (core) rst_n = 1'b0;
        if (apb) presetn = 1'b0;
        #(40.0);
        if (core) rst_n = 1'b1;
        if (apb) presetn = 1'b1;
      end
    join
  endtask

  task automatic do_commit_beat(logic [127:0] line);
    int offset;
    logic [31:0] rdata;
    bit error_;
    bit done;
    int waits;
    offset = int'(line[119:96]);
    fork
      begin
        apb_transfer(1'b1, ADDR_CONTROL, {16'h0, line[79:64]}, 1'b0, rdata, error_, done, waits);
        if (!done || error_) begin
          fail("COMMIT write refused");
        end
      end
      begin
        @(apb_setup_event);
        repeat (offset) @(posedge clk);
        sound_request_tag  = line[95:80];
        sound_request_data = line[63:0];
        sound_request = 1'b1;
        @(posedge clk);
      end
    join
  endtask

  // The core stages a waiting copy on the first edge at which it is idle and
  // sees the request. The last own beat leaves the queue for the center stage
  // two edges before the edge that samples it at the east pins, so that edge
  // is the one before. The request is sampled again three edges later. A
  // request cleared on a pclk edge is seen low by the core from the second
  // clk edge that follows.
  function automatic string commit_outcome(int last_edge, int cleared_edge);
    int stage_edge;
    int seen_low_edge;
    stage_edge = last_edge - 1;
    seen_low_edge = cleared_edge + 1;
    if (stage_edge > seen_low_edge) begin
      return "no copy staged";
    end
    commit_staged++;
    if (stage_edge + 3 <= seen_low_edge) begin
      commit_applied++;
      return "copy staged and applied";
    end
    commit_discarded++;
    return "copy staged and discarded";
  endfunction

  // COMMIT write, then an APB reset placed against the predicted end of the
  // last transform, which the bench extrapolates from the last two bins that
  // it sees at the pins. The reset clears the request on the next pclk edge.
  task automatic do_commit_end(logic [127:0] line);
    int offset;
    logic [15:0] trigger;
    int count;
    int key;
    int waited;
    int period;
    int predicted;
    int cleared_edge;
    int last_edge;
    logic [31:0] rdata;
    bit error_;
    bit done;
    int waits;

    offset  = int'($signed(line[119:96]));
    trigger = line[95:80];
    count   = int'(line[47:32]);
    key     = segment * 65536 + int'(trigger);
    cleared_edge = -1;
    fork
      begin
        apb_transfer(1'b1, ADDR_CONTROL, line[31:0], 1'b0, rdata, error_, done, waits);
        if (!done || error_) begin
          fail("COMMIT write refused");
        end
      end
      begin
        waited = 0;
        while (count_of(tag_seen, key) < count || count_of(tag_seen, key - 8) < count) begin
          @(negedge clk);
          waited++;
          if (waited > COMMIT_WAIT) begin
            fail($sformatf("timeout: own beat %04h not seen %0d times", trigger, count));
            finish_run();
          end
        end
        period = tag_edge[key] - tag_edge[key - 8];
        predicted = tag_edge[key] + period;
        while (cycle < predicted + offset) begin
          @(posedge clk);
        end
        #(assertion_offset(40.0, 1'b0));
        presetn = 1'b0;
        fork
          begin
            @(posedge pclk);
            cleared_edge = cycle + 1;
          end
          #(40.0);
        join
        presetn = 1'b1;
      end
    join

    // the outcome is decided once the last beat has left
    waited = 0;
    while (count_of(tag_seen, key + 8) < count) begin
      @(negedge clk);
      waited++;
      if (waited > COMMIT_WAIT) begin
        fail($sformatf("timeout: own beat %04h not seen %0d times", trigger + 16'd8, count));
        finish_run();
      end
    end
    last_edge = tag_edge[key + 8];
    commit_steps++;
    note($sformatf("commit step %0d: bin period %0d, last beat at edge %0d (%0d predicted), request cleared before edge %0d: %s",
                   commit_steps, period, last_edge, predicted, cleared_edge,
                   commit_outcome(last_edge, cleared_edge)));
  endtask

  // ---------------------------------------------------------------------------
  // Reset assertion against traffic, transfers and status
  // ---------------------------------------------------------------------------

  // Moves a reset edge at least 30 ps away from every rising clk edge, earlier
  // or later, so that the edge sees one reset level.
  function automatic real off_clk_edge(real at_ns, bit later);
    real phase;
    phase = at_ns - clk_rise_ns;
    while (phase >= clk_rise_period_ns) begin
      phase = phase - clk_rise_period_ns;
    end
    if (phase < 0.03 || phase > clk_rise_period_ns - 0.03) begin
      return later ? at_ns + 0.06 : at_ns - 0.06;
    end
    return at_ns;
  endfunction

  task automatic wait_until(real at_ns);
    if (at_ns > $realtime) begin
      #(at_ns - $realtime);
    end
  endtask

  // rst_n falls a set delay after a rising clk edge while both chains carry a
  // valid beat in every cycle, and the outputs are checked before the next
  // rising edge.
  task automatic do_chain_cut(logic [127:0] line);
    real delay_ns;
    real length_ns;
    real fall_ns;
    real next_rise_ns;
    int  density;
    int  beat;
    delay_ns  = real'(line[119:96]) / 1000.0;
    length_ns = real'(line[95:80]);
    density   = upstream_density;
    upstream_density = 256;
    for (beat = 0; beat < 12; beat++) begin
      @(posedge clk);
      sound_request_tag  = PROBE_USER_TAG | 16'(beat & 3);
      sound_request_data = random64();
      sound_request = 1'b1;
    end
    #(delay_ns);
    rst_n = 1'b0;
    fall_ns = $realtime;
    next_rise_ns = clk_rise_ns + clk_rise_period_ns;

    #(0.01);
    if (sounding_out_valid !== 1'b0 || prediction_out_valid !== 1'b0) begin
      fail($sformatf("chain outputs valid %0.0f ps after rst_n fell: sounding %b prediction %b",
                     1000.0 * ($realtime - fall_ns), sounding_out_valid, prediction_out_valid));
    end
    wait_until(next_rise_ns - 0.02);
    if (sounding_out_valid !== 1'b0 || prediction_out_valid !== 1'b0) begin
      fail($sformatf("chain outputs valid %0.0f ps after rst_n fell, before the next clk edge: sounding %b prediction %b",
                     1000.0 * ($realtime - fall_ns), sounding_out_valid, prediction_out_valid));
    end

    wait_until(off_clk_edge(fall_ns + length_ns, 1'b1));
    rst_n = 1'b1;
    upstream_density = density;
  endtask

  // presetn falls in the access phase of a write, after the pclk edge that
  // sampled its setup phase. The transfer is held until the APB side has left
  // reset, and the register is then read back.
  task automatic do_apb_cut(logic [127:0] line);
    real delay_ns;
    real length_ns;
    real release_ns;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit  ready;
    bit  error_;
    bit  done;
    bit  reported;
    int  waits;
    delay_ns  = real'(line[119:96]) / 1000.0;
    length_ns = real'(line[79:64]);
    address   = line[91:80];
    wdata     = line[31:0];

    @(posedge pclk);
    #(1.0);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b1;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    @(posedge pclk);
    -> apb_setup_event;
    #(1.0);
    apb_penable = 1'b1;
    #(delay_ns - 1.0);
    presetn = 1'b0;
    release_ns = $realtime + length_ns;

    #(0.05);
    reported = 1'b0;
    if (apb_pready !== 1'b0) begin
      fail($sformatf("apb_pready %b 50 ps after presetn fell in the access phase of a write to %03h", apb_pready,
                     address));
      reported = 1'b1;
    end

    done = 1'b0;
    error_ = 1'b0;
    waits = 0;
    fork
      begin
        wait_until(release_ns);
        presetn = 1'b1;
      end
      begin
        forever begin
          @(negedge pclk);
          ready = apb_pready === 1'b1;
          if (ready && !presetn && !reported) begin
            fail($sformatf("apb_pready 1 with presetn low, in the access phase of a write to %03h", address));
            reported = 1'b1;
          end
          if (ready) begin
            error_ = apb_pslverr;
            @(posedge pclk);
            done = 1'b1;
            break;
          end
          waits++;
          if (waits > 40) begin
            fail($sformatf("write to %03h held through presetn never completed", address));
            break;
          end
        end
      end
    join
    #(1.0);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;

    if (done && error_) begin
      fail($sformatf("write to %03h held through presetn completed with pslverr", address));
    end
    apb_read(address, rdata);
    if (rdata !== wdata) begin
      fail($sformatf("register %03h reads %08h after a write held through presetn, %08h expected", address, rdata,
                     wdata));
    end
  endtask

  // STATUS read back to back, each setup phase ending two pclk edges after
  // the last. Before one read rst_n falls the given offset ahead of the edge
  // that ends its setup phase.
  task automatic do_status_cut(logic [127:0] line);
    real offset_ns;
    real fall_ns;
    int  reads_before;
    int  reads_after;
    int  read;
    int  waits;
    int  down_reads;
    bit  busy_seen;
    logic [31:0] rdata;
    offset_ns = real'(line[119:96]) / 1000.0;
    reads_before = int'(line[95:80]);
    reads_after  = int'(line[79:64]);
    down_reads = 0;
    busy_seen  = 1'b0;

    @(posedge pclk);
    for (read = 0; read < reads_before + reads_after; read++) begin
      if (read == reads_before) begin
        fall_ns = off_clk_edge($realtime + PCLK_PERIOD - offset_ns, 1'b0);
        fork
          begin
            wait_until(fall_ns);
            rst_n = 1'b0;
            wait_until(off_clk_edge(fall_ns + RESET_LENGTH_NS, 1'b1));
            rst_n = 1'b1;
          end
        join_none
      end
      #(1.0);
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = 1'b0;
      apb_paddr   = ADDR_STATUS;
      @(posedge pclk);
      #(1.0);
      apb_penable = 1'b1;
      waits = 0;
      @(negedge pclk);
      while (apb_pready !== 1'b1 && waits < 40) begin
        @(negedge pclk);
        waits++;
      end
      rdata = apb_prdata;
      @(posedge pclk);
      if (waits >= 40) begin
        fail("STATUS read never completed");
      end

      if (read < reads_before && rdata[2] === 1'b1) begin
        busy_seen = 1'b1;
      end
      if (rdata[1] === 1'b0) begin
        down_reads++;
        if ((rdata & STATUS_CORE_FLAGS) !== 32'h0) begin
          fail($sformatf("STATUS %08h reads CORE_UP 0 with BUSY, OVERRUN or SATURATED set (rst_n fell %0.0f ps ahead of the setup edge)",
                         rdata, 1000.0 * offset_ns));
        end
      end
    end
    #(1.0);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;

    if (!busy_seen) begin
      fail("STATUS showed no BUSY ahead of the core reset");
    end
    if (down_reads == 0) begin
      fail($sformatf("no STATUS read showed CORE_UP 0 after rst_n fell %0.0f ps ahead of a setup edge",
                     1000.0 * offset_ns));
    end
    wait (rst_n === 1'b1);
  endtask

  // rst_n is released 2 ns after a pclk edge, and STATUS is read back to back
  // from there, each setup phase ending two pclk edges after the last and the
  // first ending on the first or, with the shift, the second edge after the
  // release. One of the two shifts samples the first edge with CORE_UP high,
  // ahead of the first status capture after the reset, where a SATURATED copy
  // that the reset left standing would still show.
  task automatic do_status_rise(logic [127:0] line);
    real length_ns;
    int  shift;
    int  reads;
    int  read;
    int  waits;
    int  first_up;
    int  setup_edge;
    logic [31:0] rdata;
    length_ns = real'(line[119:96]);
    shift     = int'(line[95:80]);
    reads     = int'(line[79:64]);
    first_up  = -1;

    @(posedge pclk);
    wait_until(off_clk_edge($realtime + 2.0, 1'b1));
    rst_n = 1'b0;
    wait_until(off_clk_edge($realtime + length_ns, 1'b1));
    rst_n = 1'b1;
    repeat (shift) @(posedge pclk);

    for (read = 0; read < reads; read++) begin
      #(1.0);
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = 1'b0;
      apb_paddr   = ADDR_STATUS;
      @(posedge pclk);
      setup_edge = 1 + shift + 2 * read;
      #(1.0);
      apb_penable = 1'b1;
      waits = 0;
      @(negedge pclk);
      while (apb_pready !== 1'b1 && waits < 40) begin
        @(negedge pclk);
        waits++;
      end
      rdata = apb_prdata;
      @(posedge pclk);
      if (waits != 0) begin
        fail($sformatf("STATUS read after the rst_n release took %0d wait states with only the core in reset", waits));
      end

      if (rdata[1] === 1'b1 && first_up < 0) begin
        first_up = setup_edge;
      end
      if (rdata[11:8] !== 4'h0) begin
        fail($sformatf("STATUS %08h in the read set up for pclk edge %0d after the rst_n release: SATURATED from before the core reset",
                       rdata, setup_edge));
      end
    end
    #(1.0);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;

    if (first_up < 0) begin
      fail($sformatf("no STATUS read showed CORE_UP 1 in %0d reads after the rst_n release", reads));
    end else if (first_up <= 1 + shift) begin
      fail($sformatf("first STATUS read after the rst_n release already showed CORE_UP 1 (pclk edge %0d)", first_up));
    end
    note($sformatf("CORE_UP first read 1 in the read set up for pclk edge %0d after the rst_n release", first_up));
  endtask

  // Pair 0 of a sounding for a busy entry sets the entry's OVERRUN flag three
  // clk edges after the edge that samples the beat, and presetn falls 2.5 ns
  // after the flag. STATUS is read either as soon as the APB side takes a
  // transfer, or in a read whose setup phase ends on the thirteenth pclk edge
  // after the flag.
  task automatic do_overrun_cut(logic [127:0] line);
    real length_ns;
    int  entry;
    bit  late_read;
    logic [31:0] rdata;
    bit error_;
    bit done;
    int waits;
    length_ns = real'(line[119:96]);
    entry     = int'(line[65:64]);
    late_read = line[72];

    @(posedge clk);
    sound_request_tag  = line[95:80];
    sound_request_data = line[63:0];
    sound_request = 1'b1;
    @(posedge clk);
    repeat (3) @(posedge clk);

    fork
      begin
        #(2.5);
        presetn = 1'b0;
        #(length_ns);
        presetn = 1'b1;
      end
    join_none

    if (late_read) begin
      repeat (12) @(posedge pclk);
      #(1.0);
      apb_transfer(1'b0, ADDR_STATUS, 32'h0, 1'b1, rdata, error_, done, waits);
      if (!done || waits != 0) begin
        fail($sformatf("STATUS read at pclk edge 13 after the flag: done %0d after %0d wait states", done, waits));
      end
      note($sformatf("STATUS %08h at pclk edge 13 after OVERRUN[%0d] was set", rdata, entry));
      if (rdata[4 + entry] !== 1'b1) begin
        fail($sformatf("STATUS %08h read at pclk edge 13 after the flag: OVERRUN[%0d] not in STATUS by the twelfth edge (presetn %0.0f ns)",
                       rdata, entry, length_ns));
      end
    end else begin
      wait (presetn === 1'b0);
      wait (presetn === 1'b1);
      apb_transfer(1'b0, ADDR_STATUS, 32'h0, 1'b1, rdata, error_, done, waits);
      if (!done) begin
        fail("first STATUS read after presetn did not complete");
      end
      note($sformatf("STATUS %08h in the first read after a %0.0f ns presetn", rdata, length_ns));
      if (rdata[4 + entry] !== 1'b1) begin
        fail($sformatf("first STATUS read after a %0.0f ns presetn: %08h, OVERRUN[%0d] set before presetn fell not shown",
                       length_ns, rdata, entry));
      end
    end
    wait (presetn === 1'b1);
  endtask

  // COMMIT write after a given number of pclk edges, then a watch that reads
  // STATUS beside the script until COMMIT_PENDING falls. The script makes no
  // other transfer meanwhile.
  task automatic commit_watch(int start, int bound);
    logic [31:0] rdata;
    int elapsed;
    bit reported;
    reported = 1'b0;
    forever begin
      apb_read(ADDR_STATUS, rdata);
      elapsed = cycle - start;
      if (rdata[0] === 1'b0) begin
        break;
      end
      if (elapsed > bound && !reported) begin
        fail($sformatf("COMMIT_PENDING still 1 %0d cycles after the COMMIT write, bound %0d", elapsed, bound));
        reported = 1'b1;
      end
      if (elapsed > 4 * bound) begin
        break;
      end
    end
    if (rdata[0] === 1'b0 && elapsed > commit_longest) begin
      commit_longest = elapsed;
    end
    if (rdata[0] === 1'b0 && elapsed > bound && !reported) begin
      fail($sformatf("COMMIT_PENDING fell %0d cycles after the COMMIT write, bound %0d", elapsed, bound));
    end
    note($sformatf("COMMIT_PENDING %s %0d cycles after the COMMIT write (bound %0d)",
                   rdata[0] === 1'b0 ? string'("fell") : string'("still 1"), elapsed, bound));
    commit_watching = 1'b0;
  endtask

  task automatic do_commit_watch(logic [127:0] line);
    logic [31:0] rdata;
    bit error_;
    bit done;
    int waits;
    int start;
    repeat (int'(line[95:80])) @(posedge pclk);
    apb_transfer(1'b1, ADDR_CONTROL, line[31:0], 1'b0, rdata, error_, done, waits);
    if (!done || error_) begin
      fail("COMMIT write refused");
      return;
    end
    start = cycle;
    commit_watching = 1'b1;
    fork
      commit_watch(start, int'(line[119:96]));
    join_none
  endtask

  task automatic do_commit_join(int timeout);
    int waited;
    waited = 0;
    while (commit_watching) begin
      @(negedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("timeout: COMMIT_PENDING watch still running after %0d cycles", timeout));
        finish_run();
      end
    end
  endtask

  // The longest watch since the last such check must reach the given figure,
  // or the stimulus missed the case that it aims at.
  task automatic do_commit_longest(int minimum);
    if (commit_longest < minimum) begin
      fail($sformatf("longest COMMIT_PENDING watch %0d cycles, %0d expected at least", commit_longest, minimum));
    end else begin
      note($sformatf("longest COMMIT_PENDING watch %0d cycles", commit_longest));
    end
    commit_longest = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Script operations
  // ---------------------------------------------------------------------------

  task automatic do_sound(logic [127:0] line);
    @(posedge clk);
    sound_request_tag  = line[95:80];
    sound_request_data = line[63:0];
    sound_request_mark = line[64];
    sound_request = 1'b1;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic do_wait_user(int user, int target, int timeout);
    int waited;
    waited = 0;
    while (count_of(user_consumed, segment * 32 + user) < target) begin
      @(negedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("timeout: %0d predictions of user %0d missing after %0d cycles",
                       target - count_of(user_consumed, segment * 32 + user), user, timeout));
        finish_run();
      end
    end
  endtask

  task automatic do_wait_drain(int target, int timeout);
    int waited;
    waited = 0;
    while (count_of(segment_consumed, segment) < target) begin
      @(negedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("timeout: %0d predictions missing after %0d cycles",
                       target - count_of(segment_consumed, segment), timeout));
        finish_run();
      end
    end
  endtask

  // Returns as soon as the given own beat has left the east pins for the
  // count-th time in this segment.
  task automatic do_wait_beat(logic [15:0] tag, int count, int timeout);
    int waited;
    waited = 0;
    while (count_of(tag_seen, segment * 65536 + int'(tag)) < count) begin
      @(negedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("timeout: own beat %04h not seen %0d times after %0d cycles", tag, count, timeout));
        finish_run();
      end
    end
  endtask

  task automatic do_wait_any(int count, int timeout);
    int start;
    int waited;
    start = own_beats;
    waited = 0;
    while (own_beats - start < count && waited < timeout) begin
      @(negedge clk);
      waited++;
    end
  endtask

  task automatic do_poll(logic [127:0] line);
    logic [31:0] rdata;
    int tries;
    tries = 0;
    forever begin
      apb_read(line[91:80], rdata);
      if ((rdata & line[63:32]) == line[31:0]) begin
        break;
      end
      tries++;
      if (tries > int'(line[119:96])) begin
        fail($sformatf("poll of %03h: %08h, expected %08h under mask %08h", line[91:80], rdata, line[31:0],
                       line[63:32]));
        break;
      end
    end
  endtask

  task automatic do_read(logic [127:0] line);
    logic [31:0] rdata;
    apb_read(line[91:80], rdata);
    if ((rdata & line[63:32]) !== line[31:0]) begin
      fail($sformatf("read of %03h: %08h, expected %08h under mask %08h", line[91:80], rdata, line[31:0],
                     line[63:32]));
    end
  endtask

  task automatic do_mark(int mark);
    case (mark)
      1: $display("FIGURE idle_start_ns %0d", longint'($realtime));
      2: $display("FIGURE idle_end_ns %0d", longint'($realtime));
      4: begin
        $display("FIGURE burst_cycles %0d", last_own_edge - burst_first_edge + 1);
        $display("FIGURE burst_start_ns %0d", longint'(burst_first_ns));
        $display("FIGURE burst_end_ns %0d", longint'(last_own_ns));
      end
      default: fail($sformatf("unknown mark %0d", mark));
    endcase
  endtask

  // After a long busy stretch the queue holds 15 or 16 beats, and they must
  // leave in the cycles that follow the first idle upstream cycle.
  task automatic do_queue_full(int minimum);
    int edge_;
    int run;
    @(posedge clk);
    free_armed = 1'b1;
    upstream_density = 0;
    wait (free_armed == 1'b0);
    repeat (minimum + 6) @(posedge clk);
    run = 0;
    for (edge_ = free_edge + 3; edge_ < free_edge + 3 + minimum; edge_++) begin
      if (own_ring[edge_ % RING]) begin
        run++;
      end
    end
    if (run != minimum) begin
      fail($sformatf("after the busy stretch only %0d of the %0d cycles from edge %0d carried own beats",
                     run, minimum, free_edge + 3));
    end else begin
      note($sformatf("queue drained %0d beats back to back after the busy stretch", minimum));
    end
  endtask

  task automatic do_latency(logic [15:0] sounding_tag);
    @(posedge clk);
    probe_sounding_data   = {32'hC0DE_5A5A, random32()};
    probe_prediction_data = {32'hC0DE_A5A5, random32()};
    probe_sounding_edge   = -2;
    probe_prediction_edge = -2;
    sound_request_tag  = sounding_tag;
    sound_request_data = probe_sounding_data;
    sound_request = 1'b1;
    upstream_request_tag  = 16'hF000;
    upstream_request_data = probe_prediction_data;
    upstream_request = 1'b1;
    repeat (12) @(posedge clk);
    if (probe_sounding_edge != -1 || probe_prediction_edge != -1) begin
      fail("latency probe never reached the east pins");
      probe_sounding_edge = -1;
      probe_prediction_edge = -1;
    end
  endtask

  function automatic string note_text(logic [63:0] data);
    string text;
    int index;
    text = "";
    for (index = 7; index >= 0; index--) begin
      if (data[8*index +: 8] != 8'h00) begin
        text = {text, string'(data[8*index +: 8])};
      end
    end
    return text;
  endfunction

  // ---------------------------------------------------------------------------
  // End of run
  // ---------------------------------------------------------------------------

  task automatic finish_run();
    int user;
    int missing;
    int index;
    if (finished) begin
      return;
    end
    missing = 0;
    for (user = 0; user < 32; user++) begin
      missing = 0;
      for (index = 0; index < expected_queue[user].size(); index++) begin
        if (line_group(expected_queue[user][index]) == 0) begin
          missing++;
        end
      end
      if (missing > 0) begin
        index = expected_queue[user][0];
        fail($sformatf("user %0d: %0d predictions never seen, next %s", user, missing,
                       beat_text(script[index][95:80], script[index][63:0])));
      end
    end
    if (order_queue.size() > 0) begin
      fail($sformatf("%0d expected transforms never started", order_queue.size()));
    end
    foreach (bad_beats[key]) begin
      $display("SUMMARY user %0d transform %0d: %0d of 512 predictions differ from the model", key / 65536,
               key % 65536, bad_beats[key]);
    end
    if (commit_steps > 0) begin
      $display("SUMMARY commit steps: %0d, copies staged: %0d, discarded: %0d, applied: %0d", commit_steps,
               commit_staged, commit_discarded, commit_applied);
      if (commit_staged == 0) begin
        fail($sformatf("none of the %0d commit steps staged a copy", commit_steps));
      end
      if (commit_discarded == 0) begin
        fail($sformatf("none of the %0d commit steps discarded a staged copy", commit_steps));
      end
    end
    $display("SUMMARY test %s: %0d own predictions, %0d upstream and %0d sounding beats forwarded, %0d errors",
             test_name, own_beats, upstream_beats, sounding_beats, errors);
    $display("FIGURE cycles %0d", cycle);
    if (latency_probes > 0) begin
      if (latency_min != latency_max) begin
        fail($sformatf("chain latency varied from %0d to %0d cycles", latency_min, latency_max));
      end
      $display("FIGURE chain_latency_cycles %0d", latency_max);
    end
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  initial begin : run
    int pc;
    logic [127:0] line;
    int seed;

    foreach (reset_ring[index]) begin
      reset_ring[index] = 1'b0;
      own_ring[index] = 1'b0;
    end
    foreach (transforms_seen[index]) begin
      transforms_seen[index] = 0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test given");
      $finish;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'h9E37_79B9 ^ seed;
      if (random_state == 0) random_state = 1;
    end
    foreach (script[index]) begin
      script[index] = '0;
    end
    script[0] = {8'hFF, 120'h0};
    $readmemh($sformatf("tests/cases/%s.hex", test_name), script);
    if (script[0][127:120] != OP_WATCHDOG) begin
      $display("BENCH FAIL tests/cases/%s.hex missing or not a script", test_name);
      $finish;
    end
    preload();

    pc = 0;
    while (!finished) begin
      line = script[pc];
      case (line[127:120])
        OP_END:          break;
        OP_SOUND:        do_sound(line);
        OP_IDLE:         wait_cycles(int'(line[119:96]));
        OP_EXPECT:       ;
        OP_ORDER:        ;
        OP_WAIT_USER:    do_wait_user(int'(line[84:80]), int'(line[31:0]), int'(line[119:96]));
        OP_WAIT_DRAIN:   do_wait_drain(int'(line[31:0]), int'(line[119:96]));
        OP_WRITE:        apb_write(line[91:80], line[31:0], int'(line[65:64]));
        OP_READ:         do_read(line);
        OP_POLL:         do_poll(line);
        OP_RESET:        do_reset(line);
        OP_COMMIT_RESET: do_commit_reset(line);
        OP_COMMIT_BEAT:  do_commit_beat(line);
        OP_WAIT_ANY:     do_wait_any(int'(line[95:80]), int'(line[119:96]));
        OP_GROUP:        check_group(int'(line[79:64]), int'(line[119:96]), int'(line[95:80]));
        OP_MARK:         do_mark(int'(line[119:96]));
        OP_UPSTREAM:     begin @(posedge clk); upstream_density = int'(line[119:96]); end
        OP_QUEUE_FULL:   do_queue_full(int'(line[119:96]));
        OP_LATENCY:      do_latency(line[95:80]);
        OP_FLUSH:        flush_segment();
        OP_WATCHDOG:     watchdog_cycles = int'(line[119:96]) * 1024;
        OP_NOTE:         note(note_text(line[63:0]));
        OP_WAIT_BEAT:    do_wait_beat(line[95:80], int'(line[31:0]), int'(line[119:96]));
        OP_COMMIT_END:   do_commit_end(line);
        OP_CHAIN_CUT:    do_chain_cut(line);
        OP_APB_CUT:      do_apb_cut(line);
        OP_STATUS_CUT:   do_status_cut(line);
        OP_OVERRUN_CUT:  do_overrun_cut(line);
        OP_COMMIT_WATCH: do_commit_watch(line);
        OP_COMMIT_JOIN:  do_commit_join(int'(line[119:96]));
        OP_STATUS_RISE:  do_status_rise(line);
        OP_COMMIT_LONGEST: do_commit_longest(int'(line[119:96]));
        default: begin
          fail($sformatf("script line %0d: unknown operation %02h", pc, line[127:120]));
          break;
        end
      endcase
      pc++;
    end
    repeat (8) @(posedge clk);
    finish_run();
  end

endmodule
