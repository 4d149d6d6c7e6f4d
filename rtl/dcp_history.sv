// ============================================================================
// dcp_history.sv : Sixteen-bank sounding history with read crossbar
// ============================================================================

module dcp_history
  import dcp_pkg::*;
(
  input  logic         clk,
  input  logic         gclk,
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
  output logic [31:0]  rd_data,

  output logic         active
);

  // Banks 4g to 4g+3 form group g, which is one row of one SRAM block.
  localparam int GROUPS     = 4;
  localparam int GROUP_SIZE = SLOTS / GROUPS;

  // The macros and their enable and write strobes take the free clock, clk;
  // every other register takes gclk, the unit's gated clock, which runs while
  // active is high.

  // --------------------------------------------------------------------------
  // Bank arbitration
  // --------------------------------------------------------------------------
  assign rd_grant = rd_req & ~(wr_valid & (wr_bank == rd_bank));

  // --------------------------------------------------------------------------
  // Center-band register
  // --------------------------------------------------------------------------
  // Bank selects are decoded here, so the long wires to the groups carry
  // one-hot enables and no decoder.
  logic [SLOTS-1:0] center_wr_en;
  logic [SLOTS-1:0] center_rd_en;
  logic [7:0]       center_wr_addr;
  logic [127:0]     center_wr_data;
  logic [7:0]       center_rd_addr;
  logic [1:0]       center_rd_sel;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      center_wr_en <= '0;
      center_rd_en <= '0;
    end else begin
      for (int k = 0; k < SLOTS; k++) begin
        center_wr_en[k] <= wr_valid & (wr_bank == 4'(k));
        center_rd_en[k] <= rd_grant & (rd_bank == 4'(k));
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (wr_valid) begin
      center_wr_addr <= wr_addr;
      center_wr_data <= wr_data;
    end

    if (rd_grant) begin
      center_rd_addr <= rd_addr;
      center_rd_sel  <= rd_sel;
    end
  end

  // --------------------------------------------------------------------------
  // Group registers
  // --------------------------------------------------------------------------
  // One copy per group, placed between the center band and the group's
  // channels, so that no register drives all sixteen banks across the die.
  // Reads and writes take the same number of stages, which keeps them in
  // request order at every bank.
  logic [GROUP_SIZE-1:0] group_wr_en   [GROUPS];
  logic [GROUP_SIZE-1:0] group_rd_en   [GROUPS];
  logic [7:0]            group_wr_addr [GROUPS];
  logic [127:0]          group_wr_data [GROUPS];
  logic [7:0]            group_rd_addr [GROUPS];
  logic [1:0]            group_rd_sel  [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group_request
    logic [GROUP_SIZE-1:0] wr_en;
    logic [GROUP_SIZE-1:0] rd_en;

    assign wr_en = center_wr_en[GROUP_SIZE*g +: GROUP_SIZE];
    assign rd_en = center_rd_en[GROUP_SIZE*g +: GROUP_SIZE];

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        group_wr_en[g] <= '0;
        group_rd_en[g] <= '0;
      end else begin
        group_wr_en[g] <= wr_en;
        group_rd_en[g] <= rd_en;
      end
    end

    always_ff @(posedge gclk) begin
      if (|wr_en) begin
        group_wr_addr[g] <= center_wr_addr;
        group_wr_data[g] <= center_wr_data;
      end

      if (|rd_en) begin
        group_rd_addr[g] <= center_rd_addr;
        group_rd_sel[g]  <= center_rd_sel;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  logic [SLOTS-1:0] bank_valid;
  logic [31:0]      bank_data [SLOTS];

  for (genvar k = 0; k < SLOTS; k++) begin : gen_bank
    localparam int G = k / GROUP_SIZE;
    localparam int J = k % GROUP_SIZE;

    dcp_sram_bank u_bank (
      .clk      (clk),
      .gclk     (gclk),
      .rst_n    (rst_n),
      .wr_en    (group_wr_en[G][J]),
      .wr_addr  (group_wr_addr[G]),
      .wr_data  (group_wr_data[G]),
      .rd_en    (group_rd_en[G][J]),
      .rd_addr  (group_rd_addr[G]),
      .rd_sel   (group_rd_sel[G]),
      .rd_valid (bank_valid[k]),
      .rd_data  (bank_data[k])
    );
  end

  // --------------------------------------------------------------------------
  // Group read select
  // --------------------------------------------------------------------------
  // Every read takes the same number of cycles, and one is granted a cycle,
  // so at most one bank valid is set at a time and an AND-OR select suffices.
  logic        group_valid [GROUPS];
  logic [31:0] group_data  [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group_read
    logic [GROUP_SIZE-1:0] valid;
    logic [31:0]           selected;

    assign valid = bank_valid[GROUP_SIZE*g +: GROUP_SIZE];

    always_comb begin
      selected = '0;
      for (int j = 0; j < GROUP_SIZE; j++) begin
        selected |= {32{valid[j]}} & bank_data[GROUP_SIZE*g + j];
      end
    end

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        group_valid[g] <= 1'b0;
      end else begin
        group_valid[g] <= |valid;
      end
    end

    always_ff @(posedge gclk) begin
      if (|valid) begin
        group_data[g] <= selected;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Center read select
  // --------------------------------------------------------------------------
  logic        any_group;
  logic [31:0] gathered;

  always_comb begin
    any_group = 1'b0;
    gathered  = '0;
    for (int g = 0; g < GROUPS; g++) begin
      any_group |= group_valid[g];
      gathered  |= {32{group_valid[g]}} & group_data[g];
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= any_group;
    end
  end

  always_ff @(posedge gclk) begin
    if (any_group) begin
      rd_data <= gathered;
    end
  end

  // --------------------------------------------------------------------------
  // Clock request
  // --------------------------------------------------------------------------
  // The edge that takes a request loads the center register, and the six
  // edges after it the group, channel, macro, bank capture, group select and
  // center select registers, so rd_valid rises six edges after the request's
  // edge and is cleared on the seventh. A write ends earlier, at the macro.
  // The unit must therefore be clocked on the request's edge and the seven
  // after it. After the last request the count runs down from ACTIVE_CYCLES,
  // which gives those seven edges and one to spare. Every data register
  // loads only under a request or a valid flag of the stage before it, so
  // with the flags clear and no request no register of the unit would
  // change, and the gate may close.
  localparam int ACTIVE_CYCLES = 8;

  logic [3:0] active_count;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      active_count <= '0;
    end else if (wr_valid | rd_req) begin
      active_count <= 4'(ACTIVE_CYCLES);
    end else if (active_count != 4'd0) begin
      active_count <= active_count - 4'd1;
    end
  end

  assign active = wr_valid | rd_req | (active_count != 4'd0);

  // --------------------------------------------------------------------------
  // Gate closing check
  // --------------------------------------------------------------------------
  // active is sampled here as the gate's latch takes it for this edge. With
  // active low the edge passes no gclk pulse, so any stage flag still set
  // would be frozen and would act later as a stale access.
  for (genvar g = 0; g < GROUPS; g++) begin : gen_group_idle
    group_idle : assert property (@(posedge clk) disable iff (!rst_n)
      !active |-> !(|group_wr_en[g] || |group_rd_en[g] || group_valid[g]));
  end

  for (genvar k = 0; k < SLOTS; k++) begin : gen_bank_idle
    bank_idle : assert property (@(posedge clk) disable iff (!rst_n)
      !active |-> !(gen_bank[k].u_bank.channel_ce || gen_bank[k].u_bank.macro_rd || bank_valid[k]));
  end

  center_idle : assert property (@(posedge clk) disable iff (!rst_n)
    !active |-> !(|center_wr_en || |center_rd_en || rd_valid));

endmodule
