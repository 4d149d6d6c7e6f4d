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
  logic [ENTRIES-1:0] lowest_match;
  logic [1:0]         lowest_entry;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      user_match[e] = cfg_map_en[e] & (cfg_map_user[5*e +: 5] == beat_user);
    end
  end

  always_comb begin
    lowest_match = '0;
    lowest_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (user_match[e]) begin
        lowest_match    = '0;
        lowest_match[e] = 1'b1;
        lowest_entry    = 2'(e);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Matched beat
  // --------------------------------------------------------------------------
  logic               match_valid;
  logic [ENTRIES-1:0] hit;
  logic [1:0]         hit_entry;
  logic [5:0]         hit_word;
  logic [6:0]         hit_pair_next;
  logic [63:0]        hit_data;
  logic               pair_first;
  logic               pair_odd;
  logic               pair_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
      hit         <= '0;
    end else begin
      match_valid <= beat_valid;
      hit         <= beat_valid ? lowest_match : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      hit_entry     <= lowest_entry;
      hit_word      <= beat_pair[6:1];
      hit_pair_next <= beat_pair + 7'd1;
      hit_data      <= beat_data;
      pair_first    <= (beat_pair == 7'd0);
      pair_odd      <= beat_pair[0];
      pair_last     <= (beat_pair == 7'(PAIRS - 1));
    end
  end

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

  logic [ENTRIES-1:0] pair_match;
  logic [ENTRIES-1:0] expected_update;
  logic [ENTRIES-1:0] busy;
  logic [ENTRIES-1:0] started;
  logic [ENTRIES-1:0] in_order;
  logic [ENTRIES-1:0] accept;
  logic [ENTRIES-1:0] complete;
  logic [ENTRIES-1:0] write_word;
  logic [ENTRIES-1:0] reset_entry;
  logic [3:0]         fresh_slot  [ENTRIES];
  logic [SLOTS-1:0]   valid_fresh [ENTRIES];
  logic [SLOTS-1:0]   valid_done  [ENTRIES];

  // A beat in this stage was matched a cycle earlier. In the apply cycle
  // that was under the old map, so the beat acts first and the apply then
  // clears every changed entry.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      started[e]     = xfm_start & (xfm_entry == 2'(e));
      busy[e]        = pending[e] | running[e];
      in_order[e]    = open[e] & pair_match[e];
      accept[e]      = hit[e] & ~pair_first & in_order[e];
      complete[e]    = accept[e] & pair_last;
      write_word[e]  = accept[e] & pair_odd;
      reset_entry[e] = apply & entry_changed[e];
      fresh_slot[e]  = pointer[e] + 4'(open[e]);
      valid_fresh[e] = valid[e] & ~(SLOTS'(1) << fresh_slot[e]);
      valid_done[e]  = valid[e] | (SLOTS'(1) << pointer[e]);
    end
  end

  // Break-off and drop both use up a slot, so a later sounding keeps its
  // place in the time base. A restart first closes the open slot.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (!rst_n || reset_entry[e]) begin
        open[e]    <= 1'b0;
        pointer[e] <= '0;
        valid[e]   <= '0;
        overrun[e] <= 1'b0;
      end else begin
        if (hit[e] && pair_first) begin
          valid[e] <= valid_fresh[e];
          if (busy[e]) begin
            open[e]    <= 1'b0;
            overrun[e] <= 1'b1;
            pointer[e] <= fresh_slot[e] + 4'd1;
          end else begin
            open[e]    <= 1'b1;
            pointer[e] <= fresh_slot[e];
          end
        end else if (complete[e]) begin
          open[e]    <= 1'b0;
          valid[e]   <= valid_done[e];
          pointer[e] <= pointer[e] + 4'd1;
        end else if (hit[e] && open[e] && !in_order[e]) begin
          open[e]    <= 1'b0;
          pointer[e] <= pointer[e] + 4'd1;
        end

        if (apply && clear_overrun) begin
          overrun[e] <= 1'b0;
        end
      end
    end
  end

  // Pair counter and gather register
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      expected_update[e] = hit[e] & (pair_first | accept[e]);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (expected_update[e]) begin
        expected[e] <= hit_pair_next;
      end

      if (expected_update[e] && !pair_odd) begin
        gather[e] <= hit_data;
      end
    end
  end

  // The pair order check is made in the match stage, against the expected
  // pair that this stage is writing in the same cycle, so the compare stays
  // off the state update path.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (beat_valid) begin
        if (expected_update[e]) begin
          pair_match[e] <= (beat_pair == hit_pair_next);
        end else begin
          pair_match[e] <= (beat_pair == expected[e]);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pending transform and its snapshot
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (!rst_n || reset_entry[e]) begin
        pending[e] <= 1'b0;
      end else if (complete[e]) begin
        pending[e] <= 1'b1;
      end else if (started[e]) begin
        pending[e] <= 1'b0;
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
      wr_addr <= {hit_entry, hit_word};
      wr_data <= {hit_data, gather[hit_entry]};
    end
  end

  // --------------------------------------------------------------------------
  // Clock request
  // --------------------------------------------------------------------------
  assign active = tap_valid | beat_valid | match_valid | wr_valid | apply | clear_overrun | xfm_start;

endmodule
