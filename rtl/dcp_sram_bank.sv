// ============================================================================
// dcp_sram_bank.sv : One history macro with its channel registers
// ============================================================================

module dcp_sram_bank (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         wr_en,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,

  input  logic         rd_en,
  input  logic [7:0]   rd_addr,
  input  logic [1:0]   rd_sel,

  output logic         rd_valid,
  output logic [31:0]  rd_data
);

  // --------------------------------------------------------------------------
  // Channel rising-edge register
  // --------------------------------------------------------------------------
  logic         channel_ce;
  logic         channel_we;
  logic         channel_rd;
  logic [7:0]   channel_addr;
  logic [127:0] channel_wd;
  logic [1:0]   channel_sel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_ce <= 1'b0;
      channel_we <= 1'b0;
      channel_rd <= 1'b0;
    end else begin
      channel_ce <= wr_en | rd_en;
      channel_we <= wr_en;
      channel_rd <= rd_en;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_en) begin
      channel_addr <= wr_addr;
      channel_wd   <= wr_data;
    end else if (rd_en) begin
      channel_addr <= rd_addr;
    end

    if (rd_en) begin
      channel_sel <= rd_sel;
    end
  end

  // --------------------------------------------------------------------------
  // Falling-edge launch register
  // --------------------------------------------------------------------------
  // Launching every macro input half a cycle early meets the macro's hold
  // with no delay cells. Only the short hop from the channel register has
  // the half cycle.
  logic         launch_ce;
  logic         launch_we;
  logic [7:0]   launch_addr;
  logic [127:0] launch_wd;

  always_ff @(negedge clk) begin
    launch_ce   <= channel_ce;
    launch_we   <= channel_we;
    launch_addr <= channel_addr;
    launch_wd   <= channel_wd;
  end

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------
  logic [127:0] ram_rd;

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (launch_ce),
    .we_in   (launch_we),
    .addr_in (launch_addr),
    .wd_in   (launch_wd),
    .rd_out  (ram_rd)
  );

  // --------------------------------------------------------------------------
  // Read select and capture
  // --------------------------------------------------------------------------
  logic       macro_rd;
  logic [1:0] macro_sel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_rd <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      macro_rd <= channel_rd;
      rd_valid <= macro_rd;
    end
  end

  always_ff @(posedge clk) begin
    if (channel_rd) begin
      macro_sel <= channel_sel;
    end
  end

  always_ff @(posedge clk) begin
    if (macro_rd) begin
      rd_data <= ram_rd[32*macro_sel +: 32];
    end
  end

endmodule
