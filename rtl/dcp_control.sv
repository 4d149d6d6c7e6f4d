// ============================================================================
// dcp_control.sv : transform scheduling and bin sequencing
// ============================================================================

module dcp_control
  import dcp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Ingest
  input  logic [3:0]  pending,
  input  logic [15:0] pend_newest,
  input  logic [63:0] pend_mask,
  input  logic [19:0] cfg_map_user,
  input  logic        start_block,
  output logic        xfm_start,
  output logic [1:0]  xfm_entry,
  output logic [3:0]  running,

  // Tap loader
  input  logic        job_ready,
  output logic        job_valid,
  output logic [1:0]  job_entry,
  output logic [4:0]  job_user,
  output logic [7:0]  job_bin,
  output logic [3:0]  job_newest,
  output logic [15:0] job_mask,
  output logic        job_last,

  // Predictor
  input  logic        bin_done,
  input  logic        bin_done_last,
  input  logic [1:0]  bin_done_entry,
  input  logic [4:0]  q_count,

  // State
  output logic        quiet,
  output logic        busy,
  output logic        active
);

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [1:0]  last_entry_reg;
  logic [3:0]  running_reg;
  logic        xfm_start_reg;

  logic        xfm_valid_reg;
  logic [1:0]  xfm_entry_reg;
  logic [4:0]  xfm_user_reg;
  logic [3:0]  xfm_newest_reg;
  logic [15:0] xfm_mask_reg;
  logic [7:0]  bin_reg;
  logic        job_valid_reg;

  logic [3:0]  in_flight_reg;
  logic        bin_done_reg;

  // ==========================================================================
  // Round-robin pick
  // ==========================================================================

  logic [3:0] candidates;
  logic [1:0] pick_entry;
  logic       pick;

  assign candidates = pending & ~running_reg;

  // Entry last+1 first, the last started entry itself last
  always_comb begin
    pick_entry = last_entry_reg;
    for (int step = ENTRIES; step >= 1; step--) begin
      if (candidates[last_entry_reg + 2'(step)]) begin
        pick_entry = last_entry_reg + 2'(step);
      end
    end
  end

  assign pick = ~xfm_valid_reg & ~start_block & (|candidates);

  // ==========================================================================
  // Transform and bin sequence
  // ==========================================================================

  logic       job_take;
  logic       credit_ok;
  logic [5:0] credit_need;

  assign job_take = job_valid_reg & job_ready;
  assign job_last = bin_reg == 8'(BINS - 1);

  // Two beats for every bin in flight and for the new one
  assign credit_need = {1'b0, in_flight_reg, 1'b0} + 6'd2 + {1'b0, q_count};
  assign credit_ok   = credit_need <= 6'(QDEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_entry_reg <= 2'd3;
      xfm_start_reg  <= 1'b0;
      xfm_valid_reg  <= 1'b0;
      job_valid_reg  <= 1'b0;
    end else begin
      xfm_start_reg <= pick;
      if (pick) begin
        last_entry_reg <= pick_entry;
        xfm_valid_reg  <= 1'b1;
      end else if (job_take && job_last) begin
        xfm_valid_reg  <= 1'b0;
      end
      if (job_take) begin
        job_valid_reg <= 1'b0;
      end else if (xfm_valid_reg && credit_ok) begin
        job_valid_reg <= 1'b1;
      end
    end
  end

  // Snapshot of the picked entry
  always_ff @(posedge clk) begin
    if (pick) begin
      xfm_entry_reg  <= pick_entry;
      xfm_user_reg   <= cfg_map_user[5*pick_entry +: 5];
      xfm_newest_reg <= pend_newest[4*pick_entry +: 4];
      xfm_mask_reg   <= pend_mask[16*pick_entry +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_reg <= '0;
    end else if (pick) begin
      bin_reg <= '0;
    end else if (job_take && !job_last) begin
      bin_reg <= bin_reg + 8'd1;
    end
  end

  // ==========================================================================
  // Bins in flight and running transforms
  // ==========================================================================

  // The count falls one edge after bin_done, so it never runs ahead of the
  // queue count taking in the bin's beats.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight_reg <= '0;
      bin_done_reg  <= 1'b0;
    end else begin
      bin_done_reg  <= bin_done;
      in_flight_reg <= in_flight_reg + 4'(job_take) - 4'(bin_done_reg);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_reg <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (pick && pick_entry == 2'(e)) begin
          running_reg[e] <= 1'b1;
        end else if (bin_done && bin_done_last && bin_done_entry == 2'(e)) begin
          running_reg[e] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign xfm_start  = xfm_start_reg;
  assign xfm_entry  = xfm_entry_reg;
  assign running    = running_reg;

  assign job_valid  = job_valid_reg;
  assign job_entry  = xfm_entry_reg;
  assign job_user   = xfm_user_reg;
  assign job_bin    = bin_reg;
  assign job_newest = xfm_newest_reg;
  assign job_mask   = xfm_mask_reg;

  logic core_idle;

  // Combinational, so the commit logic never sees quiet in the cycle after a start
  assign quiet     = ~(|running_reg) & (in_flight_reg == 4'd0) & (q_count == 5'd0);
  assign core_idle = ~(|pending) & quiet;
  assign busy      = ~core_idle;

  assign active = (|pending) | (|running_reg) | xfm_valid_reg | job_valid_reg | xfm_start_reg |
                  (in_flight_reg != 4'd0) | bin_done_reg;

endmodule
