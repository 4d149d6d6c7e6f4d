// ============================================================================
// dcp_reset_sync.sv : reset synchronizer with test bypass
// ============================================================================

module dcp_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1_reg;
  logic stage2_reg;

  // Asynchronous assert, release on the second edge
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1_reg <= 1'b0;
      stage2_reg <= 1'b0;
    end else begin
      stage1_reg <= 1'b1;
      stage2_reg <= stage1_reg;
    end
  end

  // Scan drives the reset straight from the pin. A low pin clears stage2_reg
  // at once, so the OR equals a multiplexer, and it leaves synthesis no
  // consensus term that would carry the pin past test_mode = 0.
  assign rst_n_out = stage2_reg | (test_mode & rst_n_in);

endmodule
