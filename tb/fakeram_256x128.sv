// =============================================================================
// fakeram_256x128.sv    Single-port 256x128 SRAM simulation model
// =============================================================================

`timescale 1ns/1ps

// A write replaces the word and returns its old value on rd_out, as the
// macro's Liberty view does. The kit's behavioural model ORs the new data into
// the old word instead, so it is not used in simulation.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [0:255];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
