// =============================================================================
// activity_monitor.sv    Switching activity of the design up to a stop time
// =============================================================================

`timescale 1ns/1ps

// Bound into the testbench by the power runs alone, so that the bench itself
// writes no file. Counts start at time zero, and a window is taken as the
// difference of two runs that stop at its two ends.
module activity_monitor;

  string file;
  real   stop_ns;

  initial begin
    if (!$value$plusargs("activity_file=%s", file) || !$value$plusargs("activity_stop_ns=%f", stop_ns)) begin
      $fatal(1, "activity_monitor: +activity_file and +activity_stop_ns are needed");
    end
    $dumpfile(file);
    $dumpvars(0, skipper_dcp_tb.dut);
    #(stop_ns);
    $display("ACTIVITY stop_ns %0.3f", $realtime);
    $finish;
  end

endmodule

bind skipper_dcp_tb activity_monitor u_activity_monitor ();
