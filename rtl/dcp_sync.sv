// ============================================================================
// dcp_sync.sv : two-stage clock domain synchronizer
// ============================================================================

module dcp_sync #(
  parameter int WIDTH       = 1,
  parameter bit ASYNC_CLEAR = 1'b0
) (
  input  logic             clk,
  input  logic             clear_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1_reg;
  logic [WIDTH-1:0] stage2_reg;

  generate
    if (ASYNC_CLEAR) begin : gen_clear
      always_ff @(posedge clk or negedge clear_n) begin
        if (!clear_n) begin
          stage1_reg <= '0;
          stage2_reg <= '0;
        end else begin
          stage1_reg <= d;
          stage2_reg <= stage1_reg;
        end
      end
    end else begin : gen_plain
      logic unused_clear;

      assign unused_clear = clear_n;

      always_ff @(posedge clk) begin
        stage1_reg <= d;
        stage2_reg <= stage1_reg;
      end
    end
  endgenerate

  assign q = stage2_reg;

endmodule
