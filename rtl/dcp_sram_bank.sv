// ============================================================================
// dcp_sram_bank.sv : One history macro with its channel registers
// ============================================================================

module dcp_sram_bank (
  input  logic         clk,
  input  logic         gclk,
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

  // The macro and its enable and write strobes take the free clock, clk. All
  // other registers take the history unit's gated clock, gclk, which runs
  // whenever an access is in flight.

  // --------------------------------------------------------------------------
  // Channel rising-edge register
  // --------------------------------------------------------------------------
  logic         channel_ce;
  logic         channel_we;
  logic         channel_rd;
  logic [7:0]   channel_addr;
  logic [127:0] channel_wd;
  logic [1:0]   channel_sel;

  always_ff @(posedge gclk) begin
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

  always_ff @(posedge gclk) begin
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
  //
  // The enable and write strobes run on the free clock, so they see the
  // macro's own edge. Address and data follow the channel register, which
  // changes only on an edge of gclk; the falling edge that ends that gclk
  // pulse carries the new value here, so they hold the channel register's
  // value as they would on the free clock.
  logic         launch_ce;
  logic         launch_we;
  logic [7:0]   launch_addr;
  logic [127:0] launch_wd;

  always_ff @(negedge clk) begin
    launch_ce   <= channel_ce;
    launch_we   <= channel_we;
  end

  always_ff @(negedge gclk) begin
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

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      macro_rd <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      macro_rd <= channel_rd;
      rd_valid <= macro_rd;
    end
  end

  always_ff @(posedge gclk) begin
    if (channel_rd) begin
      macro_sel <= channel_sel;
    end
  end

  always_ff @(posedge gclk) begin
    if (macro_rd) begin
      rd_data <= ram_rd[32*macro_sel +: 32];
    end
  end

endmodule
