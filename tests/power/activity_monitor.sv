// =============================================================================
// activity_monitor.sv    Stop of a power run at a window end
// =============================================================================

`timescale 1ns/1ps

// Bound into the testbench by the power runs alone, so that the bench itself
// stays as sign-off runs it. The simulator counts the activity from the
// window start, and this monitor ends the run at the window end.
module activity_monitor;

  real stop_ns;

  initial begin
    if (!$value$plusargs("activity_stop_ns=%f", stop_ns)) begin
      $fatal(1, "activity_monitor: +activity_stop_ns is needed");
    end
    #(stop_ns);
    $display("ACTIVITY stop_ns %0.3f", $realtime);
    $finish;
  end

endmodule

bind skipper_dcp_tb activity_monitor u_activity_monitor ();
