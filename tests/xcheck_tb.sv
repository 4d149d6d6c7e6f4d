// =============================================================================
// xcheck_tb.sv    Unknown control outputs after reset from X
// =============================================================================

`timescale 1ns/1ps

module xcheck_tb #(
  parameter int LANES = 10
);

  localparam real CLK_PERIOD   = 0.7407;
  localparam real PCLK_PERIOD  = 10.0;
  localparam real RESET_LENGTH = 40.0;

  localparam int CYCLE_LIMIT = 6000;
  localparam int OWN_BEATS   = 8;
  localparam int TAIL_CYCLES = 200;
  localparam int REPORT_MAX  = 20;

  localparam logic [4:0]  OWN_USER      = 5'd3;
  localparam logic [4:0]  OTHER_USER    = 5'd9;
  localparam logic [4:0]  UPSTREAM_USER = 5'd20;

  localparam logic [11:0] ADDR_ID       = 12'h000;
  localparam logic [11:0] ADDR_CONTROL  = 12'h004;
  localparam logic [11:0] ADDR_STATUS   = 12'h008;
  localparam logic [11:0] ADDR_GAIN     = 12'h00C;
  localparam logic [11:0] ADDR_USER_MAP = 12'h014;
  localparam logic [11:0] ADDR_UNUSED   = 12'h3F0;

  // ---------------------------------------------------------------------------
  // Clocks and pins
  // ---------------------------------------------------------------------------

  logic clk  = 1'b0;
  logic pclk = 1'b0;

  // every input but the clocks and test pins starts unknown
  logic rst_n   = 1'bx;
  logic presetn = 1'bx;

  logic        apb_psel    = 1'bx;
  logic        apb_penable = 1'bx;
  logic        apb_pwrite  = 1'bx;
  logic [11:0] apb_paddr   = 'x;
  logic [31:0] apb_pwdata  = 'x;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        sounding_in_valid   = 1'bx;
  logic [15:0] sounding_in_tag     = 'x;
  logic [63:0] sounding_in_data    = 'x;
  logic        prediction_in_valid = 1'bx;
  logic [15:0] prediction_in_tag   = 'x;
  logic [63:0] prediction_in_data  = 'x;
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

  real pclk_phase;

  initial begin
    forever begin
      #(CLK_PERIOD / 2.0) clk = ~clk;
    end
  end

  // pclk is asynchronous, so its phase is drawn from the seed
  initial begin
    pclk_phase = real'($urandom_range(9999)) / 1000.0;
    #(pclk_phase);
    forever begin
      pclk = ~pclk;
      #(PCLK_PERIOD / 2.0);
    end
  end

  skipper_dcp #(
    .LANES (LANES)
  ) dut (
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

  int errors          = 0;
  int unknown_samples = 0;
  int clk_samples     = 0;
  int pclk_samples    = 0;
  int cycle           = 0;
  int sounding_beats  = 0;
  int upstream_beats  = 0;
  int own_beats       = 0;
  int apb_transfers   = 0;
  int apb_errors      = 0;
  int own_pair        = 0;
  int tail            = -1;

  bit core_released = 1'b0;
  bit apb_released  = 1'b0;
  bit clk_window    = 1'b0;
  bit pclk_window   = 1'b0;
  bit sounding_go   = 1'b0;
  bit finished      = 1'b0;

  task automatic miss(input string text);
    errors++;
    if (errors <= REPORT_MAX) begin
      $error("xcheck: %s", text);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Both resets run exactly their minimum length, from independent random
  // offsets, so that each release falls at any phase of its clock.
  real core_start;
  real apb_start;

  initial begin
    core_start = 2.0 + real'($urandom_range(9999)) / 1000.0;
    apb_start  = 2.0 + real'($urandom_range(9999)) / 1000.0;
    fork
      begin
        #(core_start) rst_n = 1'b0;
        #(RESET_LENGTH) rst_n = 1'b1;
        core_released = 1'b1;
      end
      begin
        #(apb_start) presetn = 1'b0;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        #(RESET_LENGTH) presetn = 1'b1;
        apb_released = 1'b1;
      end
    join
  end

  // ---------------------------------------------------------------------------
  // Output sampling
  // ---------------------------------------------------------------------------

  // Outputs are sampled half a cycle after each rising edge, from the first
  // edge after the raw release, which is ahead of the synchronized one.
  always @(posedge clk) begin
    if (core_released) begin
      clk_window <= 1'b1;
    end
  end

  always @(posedge pclk) begin
    if (apb_released) begin
      pclk_window <= 1'b1;
    end
  end

  // unknown samples by output, the first of each reported
  int unknown_count [string];

  task automatic unknown(input string output_name, input string text);
    unknown_samples++;
    if (!unknown_count.exists(output_name)) begin
      unknown_count[output_name] = 0;
      miss($sformatf("%s unknown, first %s", output_name, text));
    end
    unknown_count[output_name]++;
  endtask

  task automatic check_chain(input string chain, input logic valid,
                             input logic [15:0] tag, input logic [63:0] data);
    string text;
    text = $sformatf("at %0t ps: valid %b tag %h data %h", $realtime, valid, tag, data);
    if ($isunknown(valid)) begin
      unknown({chain, "_out_valid"}, text);
    end else if ($isunknown({tag, data}) && valid) begin
      unknown({chain, "_out_tag/data with valid high"}, text);
    end else if ($isunknown({tag, data})) begin
      unknown({chain, "_out_tag/data with valid low"}, text);
    end
  endtask

  always @(negedge clk) begin
    if (clk_window && !finished) begin
      clk_samples++;
      check_chain("sounding", sounding_out_valid, sounding_out_tag, sounding_out_data);
      check_chain("prediction", prediction_out_valid, prediction_out_tag, prediction_out_data);
      if ($isunknown(scan_out)) begin
        unknown("scan_out", $sformatf("at %0t ps: %b", $realtime, scan_out));
      end
    end
  end

  always @(negedge pclk) begin
    if (pclk_window && !finished) begin
      pclk_samples++;
      if ($isunknown(apb_pready)) begin
        unknown("apb_pready", $sformatf("at %0t ps", $realtime));
      end
      if ($isunknown(apb_pslverr)) begin
        unknown("apb_pslverr", $sformatf("at %0t ps", $realtime));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Chain traffic
  // ---------------------------------------------------------------------------

  // Inputs change on the falling edge, away from the gated clocks' edges.
  // They stay unknown over the two edges after the release, whose beats the
  // core drops.
  int release_edges = 0;

  always @(posedge clk) begin
    if (core_released && release_edges < 2) begin
      release_edges++;
    end
  end

  always @(negedge clk) begin
    if (release_edges >= 2 && !finished) begin
      cycle++;

      if (sounding_go && own_pair < 128 && cycle[0]) begin
        sounding_in_valid = 1'b1;
        sounding_in_tag   = {OWN_USER, 7'(own_pair), 4'h0};
        sounding_in_data  = {$urandom, $urandom};
        own_pair++;
      end else if ($urandom_range(3) == 0) begin
        sounding_in_valid = 1'b1;
        sounding_in_tag   = {OTHER_USER, 7'($urandom_range(127)), 4'h0};
        sounding_in_data  = {$urandom, $urandom};
      end else begin
        sounding_in_valid = 1'b0;
        sounding_in_tag   = 16'($urandom);
        sounding_in_data  = {$urandom, $urandom};
      end

      if ($urandom_range(3) == 0) begin
        prediction_in_valid = 1'b1;
        prediction_in_tag   = {UPSTREAM_USER, 8'($urandom_range(255)), 1'($urandom_range(1)), 2'b00};
        prediction_in_data  = {$urandom, $urandom};
      end else begin
        prediction_in_valid = 1'b0;
        prediction_in_tag   = 16'($urandom);
        prediction_in_data  = {$urandom, $urandom};
      end

      if (cycle >= CYCLE_LIMIT) begin
        miss($sformatf("%0d own prediction beats within %0d cycles, %0d expected",
                       own_beats, CYCLE_LIMIT, OWN_BEATS));
        finished = 1'b1;
      end
      if (tail > 0) begin
        tail--;
      end else if (tail == 0) begin
        finished = 1'b1;
      end
    end
  end

  always @(negedge clk) begin
    if (clk_window && !finished && prediction_out_valid === 1'b1) begin
      if (prediction_out_tag[15:11] === OWN_USER) begin
        own_beats++;
        if (own_beats == OWN_BEATS) begin
          tail = TAIL_CYCLES;
        end
      end else begin
        upstream_beats++;
      end
    end
    if (clk_window && !finished && sounding_out_valid === 1'b1) begin
      sounding_beats++;
    end
  end

  // ---------------------------------------------------------------------------
  // APB transfers
  // ---------------------------------------------------------------------------

  // Address, direction and data are unknown whenever psel is low.
  task automatic apb_idle();
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'bx;
    apb_paddr   = 'x;
    apb_pwdata  = 'x;
  endtask

  task automatic apb_transfer(input logic write, input logic [11:0] address,
                              input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic error);
    @(posedge pclk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? write_data : 32'hx;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
    end while (apb_pready !== 1'b1);
    read_data = apb_prdata;
    error     = apb_pslverr;
    #1;
    apb_idle();
    apb_transfers++;
    if (error === 1'b1) begin
      apb_errors++;
    end
    if (!write && $isunknown(read_data)) begin
      miss($sformatf("read of 0x%03h returned unknown data %h", address, read_data));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data,
                           output logic error);
    logic [31:0] unused;
    apb_transfer(1'b1, address, data, unused, error);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_transfer(1'b0, address, 32'h0, data, error);
  endtask

  initial begin : apb_thread
    logic [31:0] data;
    logic        error;
    int          polls;

    wait (apb_released);
    repeat (3) @(posedge pclk);

    apb_read(ADDR_ID, data);
    if (data !== 32'h4443_5001) begin
      miss($sformatf("ID read %h", data));
    end

    // core up before any commit
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, data);
      polls++;
    end while (data[1] !== 1'b1 && polls < 50);
    if (data[1] !== 1'b1) begin
      miss("CORE_UP never set");
    end

    // map the own user to entry 0 and commit
    apb_write(ADDR_GAIN, 32'h0000_0100, error);
    apb_write(ADDR_USER_MAP, {24'd0, 1'b1, 2'b00, OWN_USER}, error);
    apb_write(ADDR_CONTROL, 32'h0000_0001, error);
    if (error !== 1'b0) begin
      miss("commit refused");
    end

    // refused while the commit is pending
    apb_write(ADDR_GAIN, 32'h0000_0200, error);
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, data);
      polls++;
    end while (data[0] !== 1'b0 && polls < 50);
    if (data[0] !== 1'b0) begin
      miss("commit still pending after 50 polls");
    end
    sounding_go = 1'b1;

    // reads, an undefined address and a read-only write while traffic runs
    apb_write(ADDR_UNUSED, 32'hFFFF_FFFF, error);
    apb_write(ADDR_ID, 32'h0, error);
    apb_read(ADDR_UNUSED, data);
    while (!finished) begin
      apb_read(ADDR_STATUS, data);
      apb_read(ADDR_CONTROL, data);
    end
  end

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------

  initial begin
    wait (finished);
    #(PCLK_PERIOD);
    $display("xcheck: %0d lanes", LANES);
    $display("xcheck: reset offsets core %.3f ns, APB %.3f ns, pclk phase %.3f ns",
             core_start, apb_start, pclk_phase);
    $display("xcheck: %0d clk samples, %0d pclk samples, %0d unknown",
             clk_samples, pclk_samples, unknown_samples);
    foreach (unknown_count[name]) begin
      $display("xcheck:   %0d samples of %s unknown", unknown_count[name], name);
    end
    $display("xcheck: %0d sounding beats out, %0d upstream and %0d own prediction beats out",
             sounding_beats, upstream_beats, own_beats);
    $display("xcheck: %0d APB transfers, %0d refused", apb_transfers, apb_errors);
    if (clk_samples == 0 || pclk_samples == 0) begin
      miss("no output was sampled");
    end
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d misses", errors);
    end
    $finish;
  end

endmodule
