// ============================================================================
// dcp_ingest.sv : Sounding capture into the history banks
// ============================================================================

module dcp_ingest
  import dcp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         tap_valid,
  // Tag bits 3:0 are forwarded by the chain and not used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  tap_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0]  tap_data,

  input  logic [3:0]   cfg_map_en,
  input  logic [19:0]  cfg_map_user,
  input  logic         apply,
  input  logic [3:0]   entry_changed,
  input  logic         clear_overrun,

  input  logic         xfm_start,
  input  logic [1:0]   xfm_entry,
  input  logic [3:0]   running,

  output logic         wr_valid,
  output logic [3:0]   wr_bank,
  output logic [7:0]   wr_addr,
  output logic [127:0] wr_data,

  output logic [3:0]   pending,
  output logic [15:0]  pend_newest,
  output logic [63:0]  pend_mask,
  output logic [3:0]   overrun,
  output logic         active
);

  // --------------------------------------------------------------------------
  // Beat capture
  // --------------------------------------------------------------------------
  logic        beat_valid;
  logic [4:0]  beat_user;
  logic [6:0]  beat_pair;
  logic [63:0] beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= tap_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (tap_valid) begin
      beat_user <= tap_tag[15:11];
      beat_pair <= tap_tag[10:4];
      beat_data <= tap_data;
    end
  end

  // --------------------------------------------------------------------------
  // User match, lowest entry wins
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0] user_match;
  logic [ENTRIES-1:0] hit;
  logic [1:0]         hit_entry;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      user_match[e] = cfg_map_en[e] & (cfg_map_user[5*e +: 5] == beat_user);
    end
  end

  always_comb begin
    hit       = '0;
    hit_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (user_match[e]) begin
        hit       = '0;
        hit[e]    = beat_valid;
        hit_entry = 2'(e);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Beat classification
  // --------------------------------------------------------------------------
  logic pair_first;
  logic pair_odd;
  logic pair_last;

  assign pair_first = (beat_pair == 7'd0);
  assign pair_odd   = beat_pair[0];
  assign pair_last  = (beat_pair == 7'(PAIRS - 1));

  // --------------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0] open;
  logic [6:0]         expected [ENTRIES];
  logic [63:0]        gather   [ENTRIES];
  logic [3:0]         pointer  [ENTRIES];
  logic [SLOTS-1:0]   valid    [ENTRIES];
  logic [3:0]         newest   [ENTRIES];
  logic [SLOTS-1:0]   snapshot [ENTRIES];

  // The active map and the apply pulse change at the same edge, so the beat
  // in this cycle was matched under the new map. A changed entry is cleared
  // first and then takes the beat.
  logic [ENTRIES-1:0] reset_entry;
  logic [ENTRIES-1:0] cur_open;
  logic [ENTRIES-1:0] cur_pending;
  logic [ENTRIES-1:0] cur_overrun;
  logic [3:0]         cur_pointer [ENTRIES];
  logic [SLOTS-1:0]   cur_valid   [ENTRIES];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      reset_entry[e] = apply & entry_changed[e];
      cur_open[e]    = open[e] & ~reset_entry[e];
      cur_pending[e] = pending[e] & ~reset_entry[e];
      cur_overrun[e] = overrun[e] & ~reset_entry[e] & ~(apply & clear_overrun);
      cur_pointer[e] = reset_entry[e] ? 4'd0 : pointer[e];
      cur_valid[e]   = reset_entry[e] ? '0 : valid[e];
    end
  end

  logic [ENTRIES-1:0] busy;
  logic [ENTRIES-1:0] started;
  logic [ENTRIES-1:0] in_order;
  logic [ENTRIES-1:0] accept;
  logic [ENTRIES-1:0] complete;
  logic [ENTRIES-1:0] write_word;
  logic [3:0]         fresh_slot  [ENTRIES];
  logic [SLOTS-1:0]   valid_fresh [ENTRIES];
  logic [SLOTS-1:0]   valid_done  [ENTRIES];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      started[e]     = xfm_start & (xfm_entry == 2'(e));
      busy[e]        = cur_pending[e] | running[e] | started[e];
      in_order[e]    = cur_open[e] & (beat_pair == expected[e]);
      accept[e]      = hit[e] & ~pair_first & in_order[e];
      complete[e]    = accept[e] & pair_last;
      write_word[e]  = accept[e] & pair_odd;
      fresh_slot[e]  = cur_pointer[e] + 4'(cur_open[e]);
      valid_fresh[e] = cur_valid[e] & ~(SLOTS'(1) << fresh_slot[e]);
      valid_done[e]  = cur_valid[e] | (SLOTS'(1) << cur_pointer[e]);
    end
  end

  // Break-off and drop both use up a slot, so a later sounding keeps its
  // place in the time base. A restart first closes the open slot.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (!rst_n) begin
        open[e]    <= 1'b0;
        pointer[e] <= '0;
        valid[e]   <= '0;
        overrun[e] <= 1'b0;
      end else if (hit[e] && pair_first) begin
        valid[e] <= valid_fresh[e];
        if (busy[e]) begin
          open[e]    <= 1'b0;
          overrun[e] <= 1'b1;
          pointer[e] <= fresh_slot[e] + 4'd1;
        end else begin
          open[e]    <= 1'b1;
          overrun[e] <= cur_overrun[e];
          pointer[e] <= fresh_slot[e];
        end
      end else if (complete[e]) begin
        open[e]    <= 1'b0;
        overrun[e] <= cur_overrun[e];
        valid[e]   <= valid_done[e];
        pointer[e] <= cur_pointer[e] + 4'd1;
      end else if (hit[e] && cur_open[e] && !in_order[e]) begin
        open[e]    <= 1'b0;
        overrun[e] <= cur_overrun[e];
        valid[e]   <= cur_valid[e];
        pointer[e] <= cur_pointer[e] + 4'd1;
      end else begin
        open[e]    <= cur_open[e];
        overrun[e] <= cur_overrun[e];
        valid[e]   <= cur_valid[e];
        pointer[e] <= cur_pointer[e];
      end
    end
  end

  // Pair counter and gather register
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (hit[e] && (pair_first || accept[e])) begin
        expected[e] <= beat_pair + 7'd1;
      end

      if (hit[e] && !pair_odd && (pair_first || accept[e])) begin
        gather[e] <= beat_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pending transform and its snapshot
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (!rst_n) begin
        pending[e] <= 1'b0;
      end else begin
        pending[e] <= (cur_pending[e] & ~started[e]) | complete[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (complete[e]) begin
        newest[e]   <= pointer[e];
        snapshot[e] <= valid_done[e];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      pend_newest[4*e +: 4]       = newest[e];
      pend_mask[SLOTS*e +: SLOTS] = snapshot[e];
    end
  end

  // --------------------------------------------------------------------------
  // History write request
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= |write_word;
    end
  end

  always_ff @(posedge clk) begin
    if (|write_word) begin
      wr_bank <= pointer[hit_entry];
      wr_addr <= {hit_entry, beat_pair[6:1]};
      wr_data <= {beat_data, gather[hit_entry]};
    end
  end

  // --------------------------------------------------------------------------
  // Clock request
  // --------------------------------------------------------------------------
  assign active = tap_valid | beat_valid | wr_valid | apply | clear_overrun | xfm_start;

endmodule
