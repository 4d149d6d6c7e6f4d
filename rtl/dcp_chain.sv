// ============================================================================
// dcp_chain.sv : Sounding and prediction pass-through chains
// ============================================================================

module dcp_chain (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sounding_in_valid,
  input  logic [15:0] sounding_in_tag,
  input  logic [63:0] sounding_in_data,
  input  logic        prediction_in_valid,
  input  logic [15:0] prediction_in_tag,
  input  logic [63:0] prediction_in_data,

  output logic        sounding_out_valid,
  output logic [15:0] sounding_out_tag,
  output logic [63:0] sounding_out_data,
  output logic        prediction_out_valid,
  output logic [15:0] prediction_out_tag,
  output logic [63:0] prediction_out_data,

  input  logic        q_valid,
  input  logic [15:0] q_tag,
  input  logic [63:0] q_data,
  output logic        q_ready,

  output logic        tap_valid,
  output logic [15:0] tap_tag,
  output logic [63:0] tap_data
);

  // --------------------------------------------------------------------------
  // West stage
  // --------------------------------------------------------------------------
  logic        west_sounding_valid;
  logic [15:0] west_sounding_tag;
  logic [63:0] west_sounding_data;
  logic        west_prediction_valid;
  logic [15:0] west_prediction_tag;
  logic [63:0] west_prediction_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_sounding_valid   <= 1'b0;
      west_sounding_tag     <= '0;
      west_sounding_data    <= '0;
      west_prediction_valid <= 1'b0;
      west_prediction_tag   <= '0;
      west_prediction_data  <= '0;
    end else begin
      west_sounding_valid   <= sounding_in_valid;
      west_sounding_tag     <= sounding_in_tag;
      west_sounding_data    <= sounding_in_data;
      west_prediction_valid <= prediction_in_valid;
      west_prediction_tag   <= prediction_in_tag;
      west_prediction_data  <= prediction_in_data;
    end
  end

  // Sounding tap
  assign tap_valid = west_sounding_valid;
  assign tap_tag   = west_sounding_tag;
  assign tap_data  = west_sounding_data;

  // Queue head fills idle prediction cycles
  assign q_ready = q_valid & ~west_prediction_valid;

  // --------------------------------------------------------------------------
  // Center stage
  // --------------------------------------------------------------------------
  logic        center_sounding_valid;
  logic [15:0] center_sounding_tag;
  logic [63:0] center_sounding_data;
  logic        center_prediction_valid;
  logic [15:0] center_prediction_tag;
  logic [63:0] center_prediction_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      center_sounding_valid   <= 1'b0;
      center_sounding_tag     <= '0;
      center_sounding_data    <= '0;
      center_prediction_valid <= 1'b0;
      center_prediction_tag   <= '0;
      center_prediction_data  <= '0;
    end else begin
      center_sounding_valid   <= west_sounding_valid;
      center_sounding_tag     <= west_sounding_tag;
      center_sounding_data    <= west_sounding_data;
      center_prediction_valid <= west_prediction_valid | q_valid;
      if (west_prediction_valid) begin
        center_prediction_tag  <= west_prediction_tag;
        center_prediction_data <= west_prediction_data;
      end else if (q_valid) begin
        center_prediction_tag  <= q_tag;
        center_prediction_data <= q_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // East stage
  // --------------------------------------------------------------------------
  // The output valids clear as the reset asserts, not at the next edge, so
  // the next copy takes no beat from a copy that is already in reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sounding_out_valid   <= 1'b0;
      prediction_out_valid <= 1'b0;
    end else begin
      sounding_out_valid   <= center_sounding_valid;
      prediction_out_valid <= center_prediction_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sounding_out_tag    <= '0;
      sounding_out_data   <= '0;
      prediction_out_tag  <= '0;
      prediction_out_data <= '0;
    end else begin
      sounding_out_tag    <= center_sounding_tag;
      sounding_out_data   <= center_sounding_data;
      prediction_out_tag  <= center_prediction_tag;
      prediction_out_data <= center_prediction_data;
    end
  end

endmodule
