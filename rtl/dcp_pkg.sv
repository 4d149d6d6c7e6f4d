// ============================================================================
// dcp_pkg.sv : Skipper-DCP shared sizes and register map
// ============================================================================

package dcp_pkg;

  // ------------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------------
  localparam int ENTRIES    = 4;
  localparam int SLOTS      = 16;
  localparam int BINS       = 256;
  localparam int PAIRS      = 128;
  localparam int QDEPTH     = 16;

  // Cycles from a granted history read request to its rd_valid. The request
  // passes the center-band register, the group register, the channel register
  // and the falling-edge launch register, then the macro, the capture after
  // the 4:1 bin select, the group's 4:1 bank select and the center's 4:1 group
  // select. The loader follows rd_valid and does not use it.
  /* verilator lint_off UNUSEDPARAM */
  localparam int RD_LATENCY = 7;
  /* verilator lint_on UNUSEDPARAM */

  // ------------------------------------------------------------------------
  // Register map (byte addresses)
  // ------------------------------------------------------------------------
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CONTROL     = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_GAIN        = 12'h00C;
  localparam logic [11:0] ADDR_HORIZONS    = 12'h010;
  localparam logic [11:0] ADDR_USER_MAP    = 12'h014;
  localparam logic [11:0] ADDR_WINDOW_BASE = 12'h040;

  // ------------------------------------------------------------------------
  // Reset values
  // ------------------------------------------------------------------------
  localparam logic [31:0] ID_VALUE         = 32'h4443_5001;
  localparam logic [15:0] GAIN_RESET       = 16'h0100;
  localparam logic [15:0] HORIZONS_RESET   = 16'h4321;
  localparam logic [15:0] WINDOW_RESET     = 16'h7FFF;

  // ------------------------------------------------------------------------
  // Transform rounds for a lane count
  // ------------------------------------------------------------------------
  function automatic int rounds(input int lanes);
    return (64 + lanes - 1) / lanes;
  endfunction

endpackage
