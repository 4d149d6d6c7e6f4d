// ============================================================================
// dcp_lane.sv : Complex MAC lane of the Doppler DFT
// ============================================================================

module dcp_lane #(
  parameter int LANE  = 0,
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bc_valid,
  input  logic [31:0] bc_tap,
  input  logic [3:0]  bc_t,
  input  logic [3:0]  bc_round,
  input  logic        bc_first,
  input  logic        bc_last,

  output logic        out_valid,
  output logic [19:0] out_i,
  output logic [19:0] out_q,
  output logic        active
);

  localparam logic [5:0]  LANE_STEP   = 6'(LANES);
  localparam logic [5:0]  LANE_OFFSET = 6'(LANE);
  localparam logic [31:0] ROUND_BIAS  = 32'd2048;

  // Q1.11 cosine for steps 1..15 of the 64-point circle
  function automatic logic [10:0] cosine_q11(input logic [3:0] step);
    case (step)
      4'd1:    cosine_q11 = 11'd2038;
      4'd2:    cosine_q11 = 11'd2009;
      4'd3:    cosine_q11 = 11'd1960;
      4'd4:    cosine_q11 = 11'd1892;
      4'd5:    cosine_q11 = 11'd1806;
      4'd6:    cosine_q11 = 11'd1703;
      4'd7:    cosine_q11 = 11'd1583;
      4'd8:    cosine_q11 = 11'd1448;
      4'd9:    cosine_q11 = 11'd1299;
      4'd10:   cosine_q11 = 11'd1138;
      4'd11:   cosine_q11 = 11'd965;
      4'd12:   cosine_q11 = 11'd784;
      4'd13:   cosine_q11 = 11'd595;
      4'd14:   cosine_q11 = 11'd400;
      4'd15:   cosine_q11 = 11'd201;
      default: cosine_q11 = 11'd0;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Broadcast register
  // --------------------------------------------------------------------------
  logic               bcast_valid;
  logic               bcast_first;
  logic               bcast_last;
  logic signed [15:0] bcast_i;
  logic signed [15:0] bcast_q;
  logic [3:0]         bcast_t;
  logic [3:0]         bcast_round;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bcast_valid <= 1'b0;
    end else begin
      bcast_valid <= bc_valid;
    end
  end

  always_ff @(posedge clk) begin
    bcast_first <= bc_first;
    bcast_last  <= bc_last;
    bcast_i     <= bc_tap[31:16];
    bcast_q     <= bc_tap[15:0];
    bcast_t     <= bc_t;
    bcast_round <= bc_round;
  end

  // --------------------------------------------------------------------------
  // Twiddle lookup
  // --------------------------------------------------------------------------
  // Outputs k >= 64 of the last round are never used, so k wraps at 64.
  logic [5:0]         lane_bin;
  logic [5:0]         twiddle_index;
  logic [1:0]         quadrant;
  logic [3:0]         step;
  logic [10:0]        near_value;
  logic [10:0]        far_value;
  logic signed [11:0] near_signed;
  logic signed [11:0] far_signed;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;

  assign lane_bin      = {2'b00, bcast_round} * LANE_STEP + LANE_OFFSET;
  assign twiddle_index = {2'b00, bcast_t} * lane_bin;
  assign quadrant      = twiddle_index[5:4];
  assign step          = twiddle_index[3:0];

  // Quarter-wave fold
  assign near_value  = cosine_q11(step);
  assign far_value   = cosine_q11(4'd0 - step);
  assign near_signed = $signed({1'b0, near_value});
  assign far_signed  = $signed({1'b0, far_value});

  always_comb begin
    case (quadrant)
      2'd0: begin
        cosine = near_signed;
        sine   = far_signed;
      end
      2'd1: begin
        cosine = -far_signed;
        sine   = near_signed;
      end
      2'd2: begin
        cosine = -near_signed;
        sine   = -far_signed;
      end
      default: begin
        cosine = far_signed;
        sine   = -near_signed;
      end
    endcase
  end

  // Steps 0, 16, 32 and 48 bypass the multipliers with a zero twiddle
  logic               twid_valid;
  logic               twid_first;
  logic               twid_last;
  logic               twid_exact;
  logic [1:0]         twid_quadrant;
  logic signed [15:0] twid_i;
  logic signed [15:0] twid_q;
  logic signed [11:0] twid_cos;
  logic signed [11:0] twid_sin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      twid_valid <= 1'b0;
    end else begin
      twid_valid <= bcast_valid;
    end
  end

  always_ff @(posedge clk) begin
    twid_first    <= bcast_first;
    twid_last     <= bcast_last;
    twid_exact    <= (step == 4'd0);
    twid_quadrant <= quadrant;
    twid_i        <= bcast_i;
    twid_q        <= bcast_q;
    twid_cos      <= (step == 4'd0) ? 12'sd0 : cosine;
    twid_sin      <= (step == 4'd0) ? 12'sd0 : sine;
  end

  // --------------------------------------------------------------------------
  // Multiply, partial products
  // --------------------------------------------------------------------------
  // Each 16x12 product is split at twiddle bit 6 into a signed high part
  // and an unsigned low part, and the halves are added in the next stage.
  function automatic logic signed [21:0] times_high(input logic signed [15:0] sample,
                                                    input logic signed [5:0]  coeff);
    times_high = 22'(sample) * 22'(coeff);
  endfunction

  function automatic logic signed [21:0] times_low(input logic signed [15:0] sample,
                                                   input logic [5:0]         coeff);
    times_low = 22'(sample) * $signed(22'(coeff));
  endfunction

  // Exact twiddles as pass, swap or negate, scaled into the high half
  logic signed [16:0] exact_i;
  logic signed [16:0] exact_q;

  always_comb begin
    case (twid_quadrant)
      2'd0: begin
        exact_i = 17'(twid_i);
        exact_q = 17'(twid_q);
      end
      2'd1: begin
        exact_i = 17'(twid_q);
        exact_q = -17'(twid_i);
      end
      2'd2: begin
        exact_i = -17'(twid_i);
        exact_q = -17'(twid_q);
      end
      default: begin
        exact_i = -17'(twid_q);
        exact_q = 17'(twid_i);
      end
    endcase
  end

  logic               part_valid;
  logic               part_first;
  logic               part_last;
  logic signed [21:0] part_ic_high;
  logic signed [21:0] part_ic_low;
  logic signed [21:0] part_qs_high;
  logic signed [21:0] part_qs_low;
  logic signed [21:0] part_qc_high;
  logic signed [21:0] part_qc_low;
  logic signed [21:0] part_is_high;
  logic signed [21:0] part_is_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= twid_valid;
    end
  end

  always_ff @(posedge clk) begin
    part_first   <= twid_first;
    part_last    <= twid_last;
    part_ic_high <= twid_exact ? {exact_i, 5'b00000} : times_high(twid_i, twid_cos[11:6]);
    part_ic_low  <= times_low(twid_i, twid_cos[5:0]);
    part_qs_high <= times_high(twid_q, twid_sin[11:6]);
    part_qs_low  <= times_low(twid_q, twid_sin[5:0]);
    part_qc_high <= twid_exact ? {exact_q, 5'b00000} : times_high(twid_q, twid_cos[11:6]);
    part_qc_low  <= times_low(twid_q, twid_cos[5:0]);
    part_is_high <= times_high(twid_i, twid_sin[11:6]);
    part_is_low  <= times_low(twid_i, twid_sin[5:0]);
  end

  // --------------------------------------------------------------------------
  // Multiply, final sums
  // --------------------------------------------------------------------------
  function automatic logic signed [27:0] join_halves(input logic signed [21:0] high,
                                                     input logic signed [21:0] low);
    join_halves = $signed({high, 6'b000000}) + 28'(low);
  endfunction

  logic               prod_valid;
  logic               prod_first;
  logic               prod_last;
  logic signed [27:0] prod_ic;
  logic signed [27:0] prod_qs;
  logic signed [27:0] prod_qc;
  logic signed [27:0] prod_is;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prod_valid <= 1'b0;
    end else begin
      prod_valid <= part_valid;
    end
  end

  always_ff @(posedge clk) begin
    prod_first <= part_first;
    prod_last  <= part_last;
    prod_ic    <= join_halves(part_ic_high, part_ic_low);
    prod_qs    <= join_halves(part_qs_high, part_qs_low);
    prod_qc    <= join_halves(part_qc_high, part_qc_low);
    prod_is    <= join_halves(part_is_high, part_is_low);
  end

  // --------------------------------------------------------------------------
  // Complex combine
  // --------------------------------------------------------------------------
  // |yi C + yq S| stays below 32768 * 2896 < 2^27, so 28 bits hold the sum.
  logic               comb_valid;
  logic               comb_first;
  logic               comb_last;
  logic signed [27:0] comb_i;
  logic signed [27:0] comb_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      comb_valid <= 1'b0;
    end else begin
      comb_valid <= prod_valid;
    end
  end

  always_ff @(posedge clk) begin
    comb_first <= prod_first;
    comb_last  <= prod_last;
    comb_i     <= prod_ic + prod_qs;
    comb_q     <= prod_qc - prod_is;
  end

  // --------------------------------------------------------------------------
  // Accumulate
  // --------------------------------------------------------------------------
  // The first tap loads the rounding bias 2^11, so the top 20 bits of the
  // sum after the last tap are already rounded half up to Q6.14.
  logic signed [31:0] acc_i;
  logic signed [31:0] acc_q;
  logic signed [31:0] base_i;
  logic signed [31:0] base_q;

  assign base_i = comb_first ? ROUND_BIAS : acc_i;
  assign base_q = comb_first ? ROUND_BIAS : acc_q;

  always_ff @(posedge clk) begin
    if (comb_valid) begin
      acc_i <= base_i + 32'(comb_i);
      acc_q <= base_q + 32'(comb_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= comb_valid & comb_last;
    end
  end

  // The sum is valid only in the out_valid cycle, because the next round's
  // first tap replaces it at the following edge.
  assign out_i = acc_i[31:12];
  assign out_q = acc_q[31:12];

  assign active = bc_valid | bcast_valid | twid_valid | part_valid | prod_valid | comb_valid | out_valid;

endmodule
