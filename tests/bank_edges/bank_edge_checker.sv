// =============================================================================
// bank_edge_checker.sv    SRAM clock edges against chip enable
// =============================================================================

`timescale 1ns/1ps

// Bound into every SRAM by the bank edge runs alone. A cycle runs from one
// rising edge of the testbench's free clock to the next. In a cycle that
// opens with ce_in set, the SRAM's clock pin must rise exactly once, and in
// any other cycle never. Cycles are checked from the first release of the
// core reset on, and only while scan_en stays low. After that release an
// unknown ce_in at a cycle's edge, an unknown or floating clock pin and an
// unknown scan_en are each a violation, never a pass. The free clock, reset
// and scan_en are reached by their names in the testbench, because no SRAM
// port carries them.
module bank_edge_checker (
  input logic clk,
  input logic ce_in
);

  localparam int REPORT_LIMIT = 5;

  // ---------------------------------------------------------------------------
  // Clock pin events
  // ---------------------------------------------------------------------------

  // Events are counted with their time step, so that an edge in the same
  // step as a free-clock edge falls into the cycle that this edge opens,
  // whichever of the two processes runs first. A rise and fall in one step
  // is a pulse of zero width, which a zero-delay run gives when a gate's
  // latch races its clock. The SRAM model takes it as an edge, so it counts
  // as one, and as a violation too.
  longint  rises           = 0;
  longint  unknowns        = 0;
  longint  pulses          = 0;
  longint  rises_at_step   = 0;
  longint  unknown_at_step = 0;
  longint  pulses_at_step  = 0;
  realtime step_time       = -1.0;

  always @(clk) begin
    if ($realtime != step_time) begin
      step_time       = $realtime;
      rises_at_step   = 0;
      unknown_at_step = 0;
      pulses_at_step  = 0;
    end
    if (clk === 1'b1) begin
      rises++;
      rises_at_step++;
    end else if (clk === 1'b0) begin
      if (rises_at_step > pulses_at_step) begin
        pulses++;
        pulses_at_step++;
      end
    end else begin
      unknowns++;
      unknown_at_step++;
    end
  end

  // ---------------------------------------------------------------------------
  // Scan enable
  // ---------------------------------------------------------------------------

  bit scan_changed = 1'b0;

  always @(skipper_dcp_tb.scan_en) begin
    scan_changed = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Cycles
  // ---------------------------------------------------------------------------

  bit armed = 1'b0;

  always @(posedge skipper_dcp_tb.rst_n) begin
    armed = 1'b1;
  end

  longint  cycles_checked = 0;
  longint  enabled_cycles = 0;
  longint  clock_edges    = 0;
  longint  extra_edges    = 0;
  longint  missing_edges  = 0;
  longint  unknown_cycles = 0;
  longint  pulse_cycles   = 0;
  longint  scan_cycles    = 0;
  longint  violations     = 0;
  realtime first_failure  = -1.0;

  bit      cycle_open  = 1'b0;
  logic    cycle_ce;
  logic    cycle_scan;
  realtime cycle_start;
  longint  rise_mark    = 0;
  longint  unknown_mark = 0;
  longint  pulse_mark   = 0;

  string instance_path;

  initial begin
    instance_path = $sformatf("%m");
  end

  function automatic void violation(string text);
    violations++;
    if (first_failure < 0.0) begin
      first_failure = cycle_start;
    end
    if (violations <= REPORT_LIMIT) begin
      $error("bank_edges %s: cycle from %0.3f ns: %s", instance_path, cycle_start, text);
    end
  endfunction

  function automatic void close_cycle(longint cycle_rises, longint cycle_unknowns, longint cycle_pulses);
    if (cycle_scan === 1'b1 || (cycle_scan === 1'b0 && scan_changed)) begin
      scan_cycles++;
      return;
    end
    cycles_checked++;
    clock_edges += cycle_rises;

    if (cycle_pulses > 0) begin
      pulse_cycles++;
      violation($sformatf("%0d clock pulses of zero width, ce_in %b", cycle_pulses, cycle_ce));
    end

    if (cycle_scan !== 1'b0 || $isunknown(cycle_ce) || cycle_unknowns > 0) begin
      unknown_cycles++;
      violation($sformatf("unknown: scan_en %b, ce_in %b at the edge, clock pin unknown %0d times",
                          cycle_scan, cycle_ce, cycle_unknowns));
      return;
    end

    if (cycle_ce) begin
      enabled_cycles++;
      if (cycle_rises == 0) begin
        missing_edges++;
        violation("ce_in set, no clock edge");
      end else if (cycle_rises > 1) begin
        extra_edges += cycle_rises - 1;
        violation($sformatf("ce_in set, %0d clock edges", cycle_rises));
      end
    end else if (cycle_rises > 0) begin
      extra_edges += cycle_rises;
      violation($sformatf("ce_in low, %0d clock edges", cycle_rises));
    end
  endfunction

  always @(posedge skipper_dcp_tb.clk) begin
    longint rises_now;
    longint unknowns_now;
    longint pulses_now;
    rises_now    = (step_time == $realtime) ? rises_at_step : 0;
    unknowns_now = (step_time == $realtime) ? unknown_at_step : 0;
    pulses_now   = (step_time == $realtime) ? pulses_at_step : 0;

    if (cycle_open) begin
      close_cycle(rises - rises_now - rise_mark, unknowns - unknowns_now - unknown_mark,
                  pulses - pulses_now - pulse_mark);
    end

    rise_mark    = rises - rises_now;
    unknown_mark = unknowns - unknowns_now;
    pulse_mark   = pulses - pulses_now;
    cycle_open   = armed;
    cycle_ce     = ce_in;
    cycle_scan   = skipper_dcp_tb.scan_en;
    cycle_start  = $realtime;
    scan_changed = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Summary
  // ---------------------------------------------------------------------------

  // The cycle still open at the end of the run is left out.
  final begin
    if (violations > REPORT_LIMIT) begin
      $display("bank_edges %m: %0d violations, the first %0d reported", violations, REPORT_LIMIT);
    end
    $display("BANK_EDGES %m cycles %0d enabled %0d edges %0d extra %0d missing %0d unknown %0d pulses %0d scan %0d first_fail_ps %0s",
             cycles_checked, enabled_cycles, clock_edges, extra_edges, missing_edges, unknown_cycles,
             pulse_cycles, scan_cycles, first_failure < 0.0 ? "none" : $sformatf("%0d", longint'(first_failure * 1000.0)));
  end

endmodule

bind fakeram_256x128 bank_edge_checker u_bank_edge_checker (
  .clk   (clk),
  .ce_in (ce_in)
);
