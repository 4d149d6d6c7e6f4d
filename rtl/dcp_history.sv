// ============================================================================
// dcp_history.sv : Sixteen-bank sounding history with read crossbar
// ============================================================================

module dcp_history
  import dcp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         wr_valid,
  input  logic [3:0]   wr_bank,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,

  input  logic         rd_req,
  input  logic [3:0]   rd_bank,
  input  logic [7:0]   rd_addr,
  input  logic [1:0]   rd_sel,
  output logic         rd_grant,

  output logic         rd_valid,
  output logic [31:0]  rd_data
);

  // --------------------------------------------------------------------------
  // Bank arbitration
  // --------------------------------------------------------------------------
  assign rd_grant = rd_req & ~(wr_valid & (wr_bank == rd_bank));

  // --------------------------------------------------------------------------
  // Center-band register
  // --------------------------------------------------------------------------
  logic         center_wr;
  logic [3:0]   center_wr_bank;
  logic [7:0]   center_wr_addr;
  logic [127:0] center_wr_data;
  logic         center_rd;
  logic [3:0]   center_rd_bank;
  logic [7:0]   center_rd_addr;
  logic [1:0]   center_rd_sel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      center_wr <= 1'b0;
      center_rd <= 1'b0;
    end else begin
      center_wr <= wr_valid;
      center_rd <= rd_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid) begin
      center_wr_bank <= wr_bank;
      center_wr_addr <= wr_addr;
      center_wr_data <= wr_data;
    end

    if (rd_grant) begin
      center_rd_bank <= rd_bank;
      center_rd_addr <= rd_addr;
      center_rd_sel  <= rd_sel;
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  logic [31:0] bank_data [SLOTS];

  for (genvar k = 0; k < SLOTS; k++) begin : gen_bank
    dcp_sram_bank u_bank (
      .clk     (clk),
      .rst_n   (rst_n),
      .wr_en   (center_wr & (center_wr_bank == 4'(k))),
      .wr_addr (center_wr_addr),
      .wr_data (center_wr_data),
      .rd_en   (center_rd & (center_rd_bank == 4'(k))),
      .rd_addr (center_rd_addr),
      .rd_sel  (center_rd_sel),
      .rd_data (bank_data[k])
    );
  end

  // --------------------------------------------------------------------------
  // Read tracking
  // --------------------------------------------------------------------------
  // The bank index follows the read through the channel register, the
  // macro and the bank capture, so it meets the data at the crossbar.
  logic [2:0] track_valid;
  logic [3:0] track_bank [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_valid <= '0;
    end else begin
      track_valid <= {track_valid[1:0], center_rd};
    end
  end

  always_ff @(posedge clk) begin
    track_bank[0] <= center_rd_bank;
    track_bank[1] <= track_bank[0];
    track_bank[2] <= track_bank[1];
  end

  // --------------------------------------------------------------------------
  // Read crossbar
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= track_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    if (track_valid[2]) begin
      rd_data <= bank_data[track_bank[2]];
    end
  end

endmodule
