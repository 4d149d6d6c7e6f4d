// ============================================================================
// skipper_dcp.sv : Skipper-DCP Doppler channel predictor top level
// ============================================================================

module skipper_dcp
  import dcp_pkg::*;
#(
  parameter int LANES = 10
) (
  // Sounding chain
  input  logic        sounding_in_valid,
  input  logic [15:0] sounding_in_tag,
  input  logic [63:0] sounding_in_data,
  output logic        sounding_out_valid,
  output logic [15:0] sounding_out_tag,
  output logic [63:0] sounding_out_data,

  // Prediction chain
  input  logic        prediction_in_valid,
  input  logic [15:0] prediction_in_tag,
  input  logic [63:0] prediction_in_data,
  output logic        prediction_out_valid,
  output logic [15:0] prediction_out_tag,
  output logic [63:0] prediction_out_data,

  // Core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // APB
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  // The scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------
  // The chain valids and apb_pready take these as asynchronous clears, so that
  // they fall as the reset asserts. Every other register on them clears on
  // its clock.
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_n;
  logic apb_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  dcp_reset_sync u_rst_core_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  dcp_reset_sync u_rst_apb_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // --------------------------------------------------------------------------
  // Unit clock gates
  // --------------------------------------------------------------------------
  logic ingest_active;
  logic control_active;
  logic loader_active;
  logic peak_active;
  logic predictor_active;
  logic history_active;
  logic cfg_active;
  logic [LANES-1:0] lane_active;

  logic ingest_clk;
  logic control_clk;
  logic loader_clk;
  logic peak_clk;
  logic predictor_clk;
  logic history_clk;
  logic cfg_clk;

  dcp_clock_gate u_cg_ingest (
    .clk     (clk),
    .enable  (ingest_active | ~core_rst_n),
    .scan_en (scan_en),
    .gclk    (ingest_clk)
  );

  dcp_clock_gate u_cg_control (
    .clk     (clk),
    .enable  (control_active | ~core_rst_n),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  dcp_clock_gate u_cg_loader (
    .clk     (clk),
    .enable  (loader_active | ~core_rst_n),
    .scan_en (scan_en),
    .gclk    (loader_clk)
  );

  dcp_clock_gate u_cg_peak (
    .clk     (clk),
    .enable  (peak_active | ~core_rst_n),
    .scan_en (scan_en),
    .gclk    (peak_clk)
  );

  dcp_clock_gate u_cg_predictor (
    .clk     (clk),
    .enable  (predictor_active | ~core_rst_n),
    .scan_en (scan_en),
    .gclk    (predictor_clk)
  );

  // The history unit's macros and their enable and write strobes stay on clk
  dcp_clock_gate u_cg_history (
    .clk     (clk),
    .enable  (history_active | ~core_rst_n),
    .scan_en (scan_en),
    .gclk    (history_clk)
  );

  // Staging and active configuration copies, loaded only by a commit
  dcp_clock_gate u_cg_config (
    .clk     (clk),
    .enable  (cfg_active | ~core_rst_n),
    .scan_en (scan_en),
    .gclk    (cfg_clk)
  );

  // --------------------------------------------------------------------------
  // Configuration and commit
  // --------------------------------------------------------------------------
  logic [255:0] cfg_window;
  logic [15:0]  cfg_gain;
  logic [15:0]  cfg_horizons;
  logic [3:0]   cfg_map_en;
  logic [19:0]  cfg_map_user;
  logic         start_block;
  logic         apply;
  logic [3:0]   entry_changed;
  logic         clear_overrun;
  logic         core_quiet;
  logic         core_busy;
  logic [3:0]   overrun;

  dcp_apb_regs u_apb (
    .pclk          (pclk),
    .presetn_sync  (apb_rst_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .clk           (clk),
    .cfg_clk       (cfg_clk),
    .rst_n         (core_rst_n),
    .rst_n_raw     (rst_n),
    .core_quiet    (core_quiet),
    .core_busy     (core_busy),
    .overrun       (overrun),
    .cfg_window    (cfg_window),
    .cfg_gain      (cfg_gain),
    .cfg_horizons  (cfg_horizons),
    .cfg_map_en    (cfg_map_en),
    .cfg_map_user  (cfg_map_user),
    .start_block   (start_block),
    .apply         (apply),
    .entry_changed (entry_changed),
    .clear_overrun (clear_overrun),
    .cfg_active    (cfg_active)
  );

  // --------------------------------------------------------------------------
  // Chains
  // --------------------------------------------------------------------------
  logic        q_valid;
  logic [15:0] q_tag;
  logic [63:0] q_data;
  logic        q_ready;
  logic        tap_valid;
  logic [15:0] tap_tag;
  logic [63:0] tap_data;

  dcp_chain u_chain (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .sounding_in_valid    (sounding_in_valid),
    .sounding_in_tag      (sounding_in_tag),
    .sounding_in_data     (sounding_in_data),
    .prediction_in_valid  (prediction_in_valid),
    .prediction_in_tag    (prediction_in_tag),
    .prediction_in_data   (prediction_in_data),
    .sounding_out_valid   (sounding_out_valid),
    .sounding_out_tag     (sounding_out_tag),
    .sounding_out_data    (sounding_out_data),
    .prediction_out_valid (prediction_out_valid),
    .prediction_out_tag   (prediction_out_tag),
    .prediction_out_data  (prediction_out_data),
    .q_valid              (q_valid),
    .q_tag                (q_tag),
    .q_data               (q_data),
    .q_ready              (q_ready),
    .tap_valid            (tap_valid),
    .tap_tag              (tap_tag),
    .tap_data             (tap_data)
  );

  // --------------------------------------------------------------------------
  // Ingest and history
  // --------------------------------------------------------------------------
  logic         xfm_start;
  logic [1:0]   xfm_entry;
  logic [3:0]   running;
  logic         wr_valid;
  logic [3:0]   wr_bank;
  logic [7:0]   wr_addr;
  logic [127:0] wr_data;
  logic [3:0]   pending;
  logic [15:0]  pend_newest;
  logic [63:0]  pend_mask;

  dcp_ingest u_ingest (
    .clk           (ingest_clk),
    .rst_n         (core_rst_n),
    .tap_valid     (tap_valid),
    .tap_tag       (tap_tag),
    .tap_data      (tap_data),
    .cfg_map_en    (cfg_map_en),
    .cfg_map_user  (cfg_map_user),
    .apply         (apply),
    .entry_changed (entry_changed),
    .clear_overrun (clear_overrun),
    .xfm_start     (xfm_start),
    .xfm_entry     (xfm_entry),
    .running       (running),
    .wr_valid      (wr_valid),
    .wr_bank       (wr_bank),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .pending       (pending),
    .pend_newest   (pend_newest),
    .pend_mask     (pend_mask),
    .overrun       (overrun),
    .active        (ingest_active)
  );

  logic        rd_req;
  logic [3:0]  rd_bank;
  logic [7:0]  rd_addr;
  logic [1:0]  rd_sel;
  logic        rd_grant;
  logic        rd_valid;
  logic [31:0] rd_data;

  dcp_history u_history (
    .clk      (clk),
    .gclk     (history_clk),
    .rst_n    (core_rst_n),
    .wr_valid (wr_valid),
    .wr_bank  (wr_bank),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .rd_req   (rd_req),
    .rd_bank  (rd_bank),
    .rd_addr  (rd_addr),
    .rd_sel   (rd_sel),
    .rd_grant (rd_grant),
    .rd_valid (rd_valid),
    .rd_data  (rd_data),
    .active   (history_active)
  );

  // --------------------------------------------------------------------------
  // Transform control
  // --------------------------------------------------------------------------
  logic        job_valid;
  logic        job_ready;
  logic [1:0]  job_entry;
  logic [4:0]  job_user;
  logic [7:0]  job_bin;
  logic [3:0]  job_newest;
  logic [15:0] job_mask;
  logic        job_last;
  logic        bin_done;
  logic        bin_done_last;
  logic [1:0]  bin_done_entry;
  logic [4:0]  q_count;

  dcp_control u_control (
    .clk            (control_clk),
    .rst_n          (core_rst_n),
    .pending        (pending),
    .pend_newest    (pend_newest),
    .pend_mask      (pend_mask),
    .cfg_map_user   (cfg_map_user),
    .start_block    (start_block),
    .job_ready      (job_ready),
    .bin_done       (bin_done),
    .bin_done_last  (bin_done_last),
    .bin_done_entry (bin_done_entry),
    .q_count        (q_count),
    .xfm_start      (xfm_start),
    .xfm_entry      (xfm_entry),
    .running        (running),
    .job_valid      (job_valid),
    .job_entry      (job_entry),
    .job_user       (job_user),
    .job_bin        (job_bin),
    .job_newest     (job_newest),
    .job_mask       (job_mask),
    .job_last       (job_last),
    .quiet          (core_quiet),
    .busy           (core_busy),
    .active         (control_active)
  );

  // --------------------------------------------------------------------------
  // Tap loader
  // --------------------------------------------------------------------------
  logic        bc_valid;
  logic [31:0] bc_tap;
  logic [3:0]  bc_t;
  logic [3:0]  bc_round;
  logic        bc_first;
  logic        bc_last;
  logic        meta_valid;
  logic [1:0]  meta_entry;
  logic [4:0]  meta_user;
  logic [7:0]  meta_bin;
  logic        meta_last;

  dcp_tap_loader #(
    .LANES (LANES)
  ) u_loader (
    .clk        (loader_clk),
    .rst_n      (core_rst_n),
    .job_valid  (job_valid),
    .job_ready  (job_ready),
    .job_entry  (job_entry),
    .job_user   (job_user),
    .job_bin    (job_bin),
    .job_newest (job_newest),
    .job_mask   (job_mask),
    .job_last   (job_last),
    .cfg_window (cfg_window),
    .rd_req     (rd_req),
    .rd_bank    (rd_bank),
    .rd_addr    (rd_addr),
    .rd_sel     (rd_sel),
    .rd_grant   (rd_grant),
    .rd_valid   (rd_valid),
    .rd_data    (rd_data),
    .bc_valid   (bc_valid),
    .bc_tap     (bc_tap),
    .bc_t       (bc_t),
    .bc_round   (bc_round),
    .bc_first   (bc_first),
    .bc_last    (bc_last),
    .meta_valid (meta_valid),
    .meta_entry (meta_entry),
    .meta_user  (meta_user),
    .meta_bin   (meta_bin),
    .meta_last  (meta_last),
    .active     (loader_active)
  );

  // --------------------------------------------------------------------------
  // MAC lanes
  // --------------------------------------------------------------------------
  // The lanes run in step, so the peak search takes lane 0's valid only
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0]    lane_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES*40-1:0] lane_x;

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    logic lane_clk;

    dcp_clock_gate u_cg_lane (
      .clk     (clk),
      .enable  (lane_active[l] | ~core_rst_n),
      .scan_en (scan_en),
      .gclk    (lane_clk)
    );

    dcp_lane #(
      .LANE  (l),
      .LANES (LANES)
    ) u_lane (
      .clk       (lane_clk),
      .rst_n     (core_rst_n),
      .bc_valid  (bc_valid),
      .bc_tap    (bc_tap),
      .bc_t      (bc_t),
      .bc_round  (bc_round),
      .bc_first  (bc_first),
      .bc_last   (bc_last),
      .out_valid (lane_valid[l]),
      .out_i     (lane_x[40*l+20 +: 20]),
      .out_q     (lane_x[40*l +: 20]),
      .active    (lane_active[l])
    );
  end

  // --------------------------------------------------------------------------
  // Peak search
  // --------------------------------------------------------------------------
  logic        pk_valid;
  logic [1:0]  pk_entry;
  logic [4:0]  pk_user;
  logic [7:0]  pk_bin;
  logic        pk_last;
  logic        p1_valid;
  logic [5:0]  p1_k;
  logic [3:0]  p1_d;
  logic [19:0] p1_xi;
  logic [19:0] p1_xq;
  logic        p2_valid;
  logic [5:0]  p2_k;
  logic [3:0]  p2_d;
  logic [19:0] p2_xi;
  logic [19:0] p2_xq;

  dcp_peak #(
    .LANES (LANES)
  ) u_peak (
    .clk        (peak_clk),
    .rst_n      (core_rst_n),
    .lane_valid (lane_valid[0]),
    .lane_x     (lane_x),
    .meta_valid (meta_valid),
    .meta_entry (meta_entry),
    .meta_user  (meta_user),
    .meta_bin   (meta_bin),
    .meta_last  (meta_last),
    .pk_valid   (pk_valid),
    .pk_entry   (pk_entry),
    .pk_user    (pk_user),
    .pk_bin     (pk_bin),
    .pk_last    (pk_last),
    .p1_valid   (p1_valid),
    .p1_k       (p1_k),
    .p1_d       (p1_d),
    .p1_xi      (p1_xi),
    .p1_xq      (p1_xq),
    .p2_valid   (p2_valid),
    .p2_k       (p2_k),
    .p2_d       (p2_d),
    .p2_xi      (p2_xi),
    .p2_xq      (p2_xq),
    .active     (peak_active)
  );

  // --------------------------------------------------------------------------
  // Predictor and output queue
  // --------------------------------------------------------------------------
  dcp_predictor u_predictor (
    .clk            (predictor_clk),
    .rst_n          (core_rst_n),
    .pk_valid       (pk_valid),
    .pk_entry       (pk_entry),
    .pk_user        (pk_user),
    .pk_bin         (pk_bin),
    .pk_last        (pk_last),
    .p1_valid       (p1_valid),
    .p1_k           (p1_k),
    .p1_d           (p1_d),
    .p1_xi          (p1_xi),
    .p1_xq          (p1_xq),
    .p2_valid       (p2_valid),
    .p2_k           (p2_k),
    .p2_d           (p2_d),
    .p2_xi          (p2_xi),
    .p2_xq          (p2_xq),
    .cfg_horizons   (cfg_horizons),
    .cfg_gain       (cfg_gain),
    .q_ready        (q_ready),
    .q_valid        (q_valid),
    .q_tag          (q_tag),
    .q_data         (q_data),
    .q_count        (q_count),
    .bin_done       (bin_done),
    .bin_done_last  (bin_done_last),
    .bin_done_entry (bin_done_entry),
    .active         (predictor_active)
  );

  // --------------------------------------------------------------------------
  // Scan outputs
  // --------------------------------------------------------------------------
  assign scan_out = '0;

endmodule
