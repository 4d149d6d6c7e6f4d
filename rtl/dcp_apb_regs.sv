// ============================================================================
// dcp_apb_regs.sv : APB registers, configuration commit and status
// ============================================================================

module dcp_apb_regs
  import dcp_pkg::*;
(
  // APB side
  input  logic         pclk,
  input  logic         presetn_sync,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Core side
  input  logic         clk,
  input  logic         cfg_clk,
  input  logic         rst_n,
  input  logic         rst_n_raw,
  input  logic         core_quiet,
  input  logic         core_busy,
  input  logic [3:0]   overrun,

  // Active configuration
  output logic [255:0] cfg_window,
  output logic [15:0]  cfg_gain,
  output logic [15:0]  cfg_horizons,
  output logic [3:0]   cfg_map_en,
  output logic [19:0]  cfg_map_user,

  // Commit events
  output logic         start_block,
  output logic         apply,
  output logic [3:0]   entry_changed,
  output logic         clear_overrun,

  // Clock request of the staging and active copies, which take cfg_clk
  output logic         cfg_active
);

  localparam int TAPS = SLOTS;

  // ==========================================================================
  // APB clock domain
  // ==========================================================================

  logic        apb_ready_reg;
  logic [31:0] apb_rdata_reg;
  logic        apb_error_reg;

  logic [15:0] prog_gain_reg;
  logic [15:0] prog_horizons_reg;
  logic [3:0]  prog_map_en_reg;
  logic [19:0] prog_map_user_reg;
  logic [15:0] prog_window_reg [TAPS];

  logic        commit_req_reg;
  logic        commit_clear_reg;
  logic        commit_ack_sync;
  logic        commit_pending;

  logic        core_up;
  logic        status_req_sync;
  logic        status_ack_reg;
  logic [3:0]  status_overrun_reg;
  logic        status_busy_reg;

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic       select_id;
  logic       select_control;
  logic       select_status;
  logic       select_gain;
  logic       select_horizons;
  logic       select_user_map;
  logic       select_window;
  logic [3:0] window_index;

  assign select_id       = apb_paddr[11:2] == ADDR_ID[11:2];
  assign select_control  = apb_paddr[11:2] == ADDR_CONTROL[11:2];
  assign select_status   = apb_paddr[11:2] == ADDR_STATUS[11:2];
  assign select_gain     = apb_paddr[11:2] == ADDR_GAIN[11:2];
  assign select_horizons = apb_paddr[11:2] == ADDR_HORIZONS[11:2];
  assign select_user_map = apb_paddr[11:2] == ADDR_USER_MAP[11:2];
  assign select_window   = apb_paddr[11:6] == ADDR_WINDOW_BASE[11:6];
  assign window_index    = apb_paddr[5:2];

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] read_data;
  logic [31:0] user_map_word;
  logic [31:0] status_word;
  logic        status_busy;
  logic [3:0]  status_overrun;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      user_map_word[8*e +: 8] = {prog_map_en_reg[e], 2'b00, prog_map_user_reg[5*e +: 5]};
    end
  end

  assign commit_pending = commit_req_reg | commit_ack_sync;

  // The status flags clear on the pclk edge after CORE_UP falls, while CORE_UP
  // falls at once, so they are gated with it to keep a read consistent.
  assign status_busy    = status_busy_reg & core_up;
  assign status_overrun = status_overrun_reg & {4{core_up}};
  assign status_word    = {24'd0, status_overrun, 1'b0, status_busy, core_up, commit_pending};

  always_comb begin
    read_data = '0;
    if (select_id) begin
      read_data = ID_VALUE;
    end
    if (select_control) begin
      read_data = {31'd0, commit_pending};
    end
    if (select_status) begin
      read_data = status_word;
    end
    if (select_gain) begin
      read_data = {16'd0, prog_gain_reg};
    end
    if (select_horizons) begin
      read_data = {16'd0, prog_horizons_reg};
    end
    if (select_user_map) begin
      read_data = user_map_word;
    end
    if (select_window) begin
      read_data = {16'd0, prog_window_reg[window_index]};
    end
  end

  // --------------------------------------------------------------------------
  // Transfer phases
  // --------------------------------------------------------------------------

  logic apb_complete;
  logic apb_sample;
  logic config_write;
  logic write_refused;
  logic write_accept;
  logic commit_start;

  assign apb_complete = apb_psel & apb_penable & apb_ready_reg;
  assign apb_sample   = apb_psel & ~apb_complete;

  assign config_write  = apb_pwrite & (select_gain | select_horizons | select_user_map | select_window |
                                       (select_control & apb_pwdata[0]));
  assign write_refused = config_write & (commit_pending | ~core_up);

  assign write_accept = apb_complete & apb_pwrite & ~apb_error_reg;
  assign commit_start = write_accept & select_control & apb_pwdata[0];

  // Ready falls as the reset asserts and rises one edge after its release, so
  // that a transfer held in its access phase through the reset is sampled
  // again before it completes.
  always_ff @(posedge pclk or negedge presetn_sync) begin
    if (!presetn_sync) begin
      apb_ready_reg <= 1'b0;
    end else begin
      apb_ready_reg <= 1'b1;
    end
  end

  // Read data and error are registered from the setup phase, because a path
  // from the APB inputs to its outputs would have no time left in the period.
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      apb_rdata_reg <= '0;
      apb_error_reg <= 1'b0;
    end else if (apb_sample) begin
      apb_rdata_reg <= read_data;
      apb_error_reg <= write_refused;
    end else if (apb_complete) begin
      apb_error_reg <= 1'b0;
    end
  end

  assign apb_pready  = apb_ready_reg;
  assign apb_prdata  = apb_rdata_reg;
  assign apb_pslverr = apb_error_reg;

  // --------------------------------------------------------------------------
  // Programmed configuration
  // --------------------------------------------------------------------------

  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      prog_gain_reg     <= GAIN_RESET;
      prog_horizons_reg <= HORIZONS_RESET;
      prog_map_en_reg   <= '0;
      prog_map_user_reg <= '0;
    end else if (write_accept) begin
      if (select_gain) begin
        prog_gain_reg <= apb_pwdata[15:0];
      end
      if (select_horizons) begin
        prog_horizons_reg <= apb_pwdata[15:0];
      end
      if (select_user_map) begin
        for (int e = 0; e < ENTRIES; e++) begin
          prog_map_en_reg[e]          <= apb_pwdata[8*e+7];
          prog_map_user_reg[5*e +: 5] <= apb_pwdata[8*e +: 5];
        end
      end
    end
  end

  always_ff @(posedge pclk) begin
    for (int t = 0; t < TAPS; t++) begin
      if (!presetn_sync) begin
        prog_window_reg[t] <= WINDOW_RESET;
      end else if (write_accept && select_window && window_index == 4'(t)) begin
        prog_window_reg[t] <= apb_pwdata[15:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Commit request
  // --------------------------------------------------------------------------

  // The request falls on the same edge as the programmed registers take their
  // reset values, so a copy taken across that edge is seen and discarded.
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      commit_req_reg <= 1'b0;
    end else if (!core_up) begin
      commit_req_reg <= 1'b0;
    end else if (commit_start) begin
      commit_req_reg <= 1'b1;
    end else if (commit_ack_sync) begin
      commit_req_reg <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      commit_clear_reg <= 1'b0;
    end else if (commit_start) begin
      commit_clear_reg <= apb_pwdata[1];
    end
  end

  // --------------------------------------------------------------------------
  // Status capture
  // --------------------------------------------------------------------------

  logic [4:0] status_hold_reg;

  logic status_capture;

  assign status_capture = status_req_sync & ~status_ack_reg & core_up;

  // The handshake runs through an APB reset, so the first read after it
  // shows the latest sample.
  always_ff @(posedge pclk) begin
    if (!core_up) begin
      status_ack_reg <= 1'b0;
    end else if (status_capture) begin
      status_ack_reg <= 1'b1;
    end else if (!status_req_sync) begin
      status_ack_reg <= 1'b0;
    end
  end

  // The last sample survives an APB reset. While the core is in reset the
  // status reads as the core's reset state.
  always_ff @(posedge pclk) begin
    if (!core_up) begin
      status_overrun_reg <= '0;
      status_busy_reg    <= 1'b0;
    end else if (status_capture) begin
      status_overrun_reg <= status_hold_reg[4:1];
      status_busy_reg    <= status_hold_reg[0];
    end
  end

  // ==========================================================================
  // Clock domain crossings
  // ==========================================================================

  logic commit_req_sync;
  logic commit_ack_reg;
  logic status_req_reg;
  logic status_ack_sync;
  logic core_alive_reg;

  dcp_sync u_commit_req_sync (
    .clk     (clk),
    .clear_n (1'b1),
    .d       (commit_req_reg),
    .q       (commit_req_sync)
  );

  dcp_sync u_commit_ack_sync (
    .clk     (pclk),
    .clear_n (1'b1),
    .d       (commit_ack_reg),
    .q       (commit_ack_sync)
  );

  dcp_sync u_status_req_sync (
    .clk     (pclk),
    .clear_n (1'b1),
    .d       (status_req_reg),
    .q       (status_req_sync)
  );

  dcp_sync u_status_ack_sync (
    .clk     (clk),
    .clear_n (1'b1),
    .d       (status_ack_reg),
    .q       (status_ack_sync)
  );

  // Cleared by the raw core reset pin, so CORE_UP falls at once and rises
  // only after the core has left its reset.
  dcp_sync #(
    .ASYNC_CLEAR (1'b1)
  ) u_core_up_sync (
    .clk     (pclk),
    .clear_n (rst_n_raw),
    .d       (core_alive_reg),
    .q       (core_up)
  );

  // ==========================================================================
  // Core clock domain
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_alive_reg <= 1'b0;
    end else begin
      core_alive_reg <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Commit sequence
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    COMMIT_IDLE,
    COMMIT_STAGE,
    COMMIT_ACK
  } commit_state_t;

  commit_state_t commit_state_reg;
  logic [1:0]    stage_count_reg;
  logic          start_block_reg;
  logic          apply_reg;
  logic [3:0]    entry_changed_reg;
  logic          clear_overrun_reg;

  logic          request_seen;
  logic          stage_load;
  logic          stage_done;
  logic          stage_apply;

  // A transform still pending at the copy runs after the apply, under the new
  // configuration, unless the apply clears its entry.
  assign request_seen = (commit_state_reg == COMMIT_IDLE) & commit_req_sync;
  assign stage_load   = request_seen & start_block_reg & core_quiet;
  assign stage_done   = (commit_state_reg == COMMIT_STAGE) & (stage_count_reg == 2'd2);
  assign stage_apply  = stage_done & commit_req_sync;

  // The request is sampled again three edges after the copy. A request that
  // fell before or during the copy is then seen low, and the copy is dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_state_reg <= COMMIT_IDLE;
      stage_count_reg  <= '0;
      commit_ack_reg   <= 1'b0;
    end else begin
      case (commit_state_reg)
        COMMIT_IDLE: begin
          if (stage_load) begin
            commit_state_reg <= COMMIT_STAGE;
          end
          stage_count_reg <= '0;
        end
        COMMIT_STAGE: begin
          stage_count_reg <= stage_count_reg + 2'd1;
          if (stage_done) begin
            commit_state_reg <= commit_req_sync ? COMMIT_ACK : COMMIT_IDLE;
            commit_ack_reg   <= commit_req_sync;
          end
        end
        COMMIT_ACK: begin
          if (!commit_req_sync) begin
            commit_state_reg <= COMMIT_IDLE;
            commit_ack_reg   <= 1'b0;
          end
        end
        default: begin
          commit_state_reg <= COMMIT_IDLE;
          commit_ack_reg   <= 1'b0;
        end
      endcase
    end
  end

  // Starts are blocked from the edge after the request is seen, and the copy
  // waits for the block, so no transform starts in the cycle of the copy. They
  // stay blocked through the cycle of the apply pulse, so a transform cannot
  // start for an entry whose pending flag the apply is clearing. A request
  // that falls before the copy releases the block.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_block_reg <= 1'b0;
    end else if (commit_state_reg == COMMIT_IDLE) begin
      start_block_reg <= commit_req_sync;
    end else if (stage_done) begin
      start_block_reg <= commit_req_sync;
    end else if (apply_reg) begin
      start_block_reg <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Staging copy
  // --------------------------------------------------------------------------

  logic [15:0] stage_gain_reg;
  logic [15:0] stage_horizons_reg;
  logic [3:0]  stage_map_en_reg;
  logic [19:0] stage_map_user_reg;
  logic [15:0] stage_window_reg [TAPS];
  logic        stage_clear_reg;

  always_ff @(posedge cfg_clk) begin
    if (stage_load) begin
      stage_gain_reg     <= prog_gain_reg;
      stage_horizons_reg <= prog_horizons_reg;
      stage_map_en_reg   <= prog_map_en_reg;
      stage_map_user_reg <= prog_map_user_reg;
      stage_window_reg   <= prog_window_reg;
      stage_clear_reg    <= commit_clear_reg;
    end
  end

  // --------------------------------------------------------------------------
  // Active configuration
  // --------------------------------------------------------------------------

  logic [15:0] active_gain_reg;
  logic [15:0] active_horizons_reg;
  logic [3:0]  active_map_en_reg;
  logic [19:0] active_map_user_reg;
  logic [15:0] active_window_reg [TAPS];
  logic [3:0]  stage_owner;
  logic [3:0]  active_owner;
  logic [3:0]  map_changed;

  // An entry owns its user's beats when no lower enabled entry holds the same
  // user. An entry that a commit shadows or uncovers counts as changed, so it
  // never closes up the soundings that it missed.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      stage_owner[e]  = stage_map_en_reg[e];
      active_owner[e] = active_map_en_reg[e];
      for (int j = 0; j < e; j++) begin
        if (stage_map_en_reg[j] && stage_map_user_reg[5*j +: 5] == stage_map_user_reg[5*e +: 5]) begin
          stage_owner[e] = 1'b0;
        end
        if (active_map_en_reg[j] && active_map_user_reg[5*j +: 5] == active_map_user_reg[5*e +: 5]) begin
          active_owner[e] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      map_changed[e] = (stage_map_en_reg[e] != active_map_en_reg[e]) |
                       (stage_map_user_reg[5*e +: 5] != active_map_user_reg[5*e +: 5]) |
                       (stage_owner[e] != active_owner[e]);
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      active_gain_reg     <= GAIN_RESET;
      active_horizons_reg <= HORIZONS_RESET;
      active_map_en_reg   <= '0;
      active_map_user_reg <= '0;
    end else if (stage_apply) begin
      active_gain_reg     <= stage_gain_reg;
      active_horizons_reg <= stage_horizons_reg;
      active_map_en_reg   <= stage_map_en_reg;
      active_map_user_reg <= stage_map_user_reg;
    end
  end

  always_ff @(posedge cfg_clk) begin
    for (int t = 0; t < TAPS; t++) begin
      if (!rst_n) begin
        active_window_reg[t] <= WINDOW_RESET;
      end else if (stage_apply) begin
        active_window_reg[t] <= stage_window_reg[t];
      end
    end
  end

  // Apply pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_reg         <= 1'b0;
      entry_changed_reg <= '0;
      clear_overrun_reg <= 1'b0;
    end else begin
      apply_reg         <= stage_apply;
      entry_changed_reg <= stage_apply ? map_changed : 4'd0;
      clear_overrun_reg <= stage_apply & stage_clear_reg;
    end
  end

  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      cfg_window[16*t +: 16] = active_window_reg[t];
    end
  end

  assign cfg_gain      = active_gain_reg;
  assign cfg_horizons  = active_horizons_reg;
  assign cfg_map_en    = active_map_en_reg;
  assign cfg_map_user  = active_map_user_reg;

  assign start_block   = start_block_reg;
  assign apply         = apply_reg;
  assign entry_changed = entry_changed_reg;
  assign clear_overrun = clear_overrun_reg;

  // --------------------------------------------------------------------------
  // Clock request of the copies
  // --------------------------------------------------------------------------
  // The staging copy loads only on stage_load and the active copy only on
  // stage_apply or in reset, so cfg_clk needs an edge only then.
  assign cfg_active = stage_load | stage_apply;

  // --------------------------------------------------------------------------
  // Status source
  // --------------------------------------------------------------------------

  logic status_load;

  assign status_load = ~status_req_reg & ~status_ack_sync;

  // The sample is held from the rising request until the acknowledge is seen
  always_ff @(posedge clk) begin
    if (status_load) begin
      status_hold_reg <= {overrun, core_busy};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_req_reg <= 1'b0;
    end else if (status_load) begin
      status_req_reg <= 1'b1;
    end else if (status_ack_sync) begin
      status_req_reg <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Unused inputs
  // --------------------------------------------------------------------------

  logic unused_apb;

  assign unused_apb = ^{apb_paddr[1:0], apb_pwdata[31:16]};

endmodule
