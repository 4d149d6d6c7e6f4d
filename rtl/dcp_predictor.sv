// ============================================================================
// dcp_predictor.sv : Peak rotation to horizons and output queue
// ============================================================================

module dcp_predictor
  import dcp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pk_valid,
  input  logic [1:0]  pk_entry,
  input  logic [4:0]  pk_user,
  input  logic [7:0]  pk_bin,
  input  logic        pk_last,

  input  logic        p1_valid,
  input  logic [5:0]  p1_k,
  input  logic [3:0]  p1_d,
  input  logic [19:0] p1_xi,
  input  logic [19:0] p1_xq,

  input  logic        p2_valid,
  input  logic [5:0]  p2_k,
  input  logic [3:0]  p2_d,
  input  logic [19:0] p2_xi,
  input  logic [19:0] p2_xq,

  input  logic [15:0] cfg_horizons,
  input  logic [15:0] cfg_gain,

  input  logic        q_ready,
  output logic        q_valid,
  output logic [15:0] q_tag,
  output logic [63:0] q_data,
  output logic [4:0]  q_count,

  output logic        bin_done,
  output logic        bin_done_last,
  output logic [1:0]  bin_done_entry,

  output logic        active
);

  // --------------------------------------------------------------------------
  // Quarter-wave phase table
  // --------------------------------------------------------------------------
  // round(32768 sin(2 pi n / 512)) for n = 0..128. Entry 128 is the exact
  // 32768, which fits the unsigned magnitude and gives the exact rotations.
  function automatic logic [15:0] quarter_sine(input logic [7:0] n);
    case (n)
      8'd0  : quarter_sine = 16'd0;
      8'd1  : quarter_sine = 16'd402;
      8'd2  : quarter_sine = 16'd804;
      8'd3  : quarter_sine = 16'd1206;
      8'd4  : quarter_sine = 16'd1608;
      8'd5  : quarter_sine = 16'd2009;
      8'd6  : quarter_sine = 16'd2411;
      8'd7  : quarter_sine = 16'd2811;
      8'd8  : quarter_sine = 16'd3212;
      8'd9  : quarter_sine = 16'd3612;
      8'd10 : quarter_sine = 16'd4011;
      8'd11 : quarter_sine = 16'd4410;
      8'd12 : quarter_sine = 16'd4808;
      8'd13 : quarter_sine = 16'd5205;
      8'd14 : quarter_sine = 16'd5602;
      8'd15 : quarter_sine = 16'd5998;
      8'd16 : quarter_sine = 16'd6393;
      8'd17 : quarter_sine = 16'd6787;
      8'd18 : quarter_sine = 16'd7180;
      8'd19 : quarter_sine = 16'd7571;
      8'd20 : quarter_sine = 16'd7962;
      8'd21 : quarter_sine = 16'd8351;
      8'd22 : quarter_sine = 16'd8740;
      8'd23 : quarter_sine = 16'd9127;
      8'd24 : quarter_sine = 16'd9512;
      8'd25 : quarter_sine = 16'd9896;
      8'd26 : quarter_sine = 16'd10279;
      8'd27 : quarter_sine = 16'd10660;
      8'd28 : quarter_sine = 16'd11039;
      8'd29 : quarter_sine = 16'd11417;
      8'd30 : quarter_sine = 16'd11793;
      8'd31 : quarter_sine = 16'd12167;
      8'd32 : quarter_sine = 16'd12540;
      8'd33 : quarter_sine = 16'd12910;
      8'd34 : quarter_sine = 16'd13279;
      8'd35 : quarter_sine = 16'd13646;
      8'd36 : quarter_sine = 16'd14010;
      8'd37 : quarter_sine = 16'd14373;
      8'd38 : quarter_sine = 16'd14733;
      8'd39 : quarter_sine = 16'd15091;
      8'd40 : quarter_sine = 16'd15447;
      8'd41 : quarter_sine = 16'd15800;
      8'd42 : quarter_sine = 16'd16151;
      8'd43 : quarter_sine = 16'd16500;
      8'd44 : quarter_sine = 16'd16846;
      8'd45 : quarter_sine = 16'd17190;
      8'd46 : quarter_sine = 16'd17531;
      8'd47 : quarter_sine = 16'd17869;
      8'd48 : quarter_sine = 16'd18205;
      8'd49 : quarter_sine = 16'd18538;
      8'd50 : quarter_sine = 16'd18868;
      8'd51 : quarter_sine = 16'd19195;
      8'd52 : quarter_sine = 16'd19520;
      8'd53 : quarter_sine = 16'd19841;
      8'd54 : quarter_sine = 16'd20160;
      8'd55 : quarter_sine = 16'd20475;
      8'd56 : quarter_sine = 16'd20788;
      8'd57 : quarter_sine = 16'd21097;
      8'd58 : quarter_sine = 16'd21403;
      8'd59 : quarter_sine = 16'd21706;
      8'd60 : quarter_sine = 16'd22006;
      8'd61 : quarter_sine = 16'd22302;
      8'd62 : quarter_sine = 16'd22595;
      8'd63 : quarter_sine = 16'd22884;
      8'd64 : quarter_sine = 16'd23170;
      8'd65 : quarter_sine = 16'd23453;
      8'd66 : quarter_sine = 16'd23732;
      8'd67 : quarter_sine = 16'd24008;
      8'd68 : quarter_sine = 16'd24279;
      8'd69 : quarter_sine = 16'd24548;
      8'd70 : quarter_sine = 16'd24812;
      8'd71 : quarter_sine = 16'd25073;
      8'd72 : quarter_sine = 16'd25330;
      8'd73 : quarter_sine = 16'd25583;
      8'd74 : quarter_sine = 16'd25833;
      8'd75 : quarter_sine = 16'd26078;
      8'd76 : quarter_sine = 16'd26320;
      8'd77 : quarter_sine = 16'd26557;
      8'd78 : quarter_sine = 16'd26791;
      8'd79 : quarter_sine = 16'd27020;
      8'd80 : quarter_sine = 16'd27246;
      8'd81 : quarter_sine = 16'd27467;
      8'd82 : quarter_sine = 16'd27684;
      8'd83 : quarter_sine = 16'd27897;
      8'd84 : quarter_sine = 16'd28106;
      8'd85 : quarter_sine = 16'd28311;
      8'd86 : quarter_sine = 16'd28511;
      8'd87 : quarter_sine = 16'd28707;
      8'd88 : quarter_sine = 16'd28899;
      8'd89 : quarter_sine = 16'd29086;
      8'd90 : quarter_sine = 16'd29269;
      8'd91 : quarter_sine = 16'd29448;
      8'd92 : quarter_sine = 16'd29622;
      8'd93 : quarter_sine = 16'd29792;
      8'd94 : quarter_sine = 16'd29957;
      8'd95 : quarter_sine = 16'd30118;
      8'd96 : quarter_sine = 16'd30274;
      8'd97 : quarter_sine = 16'd30425;
      8'd98 : quarter_sine = 16'd30572;
      8'd99 : quarter_sine = 16'd30715;
      8'd100: quarter_sine = 16'd30853;
      8'd101: quarter_sine = 16'd30986;
      8'd102: quarter_sine = 16'd31114;
      8'd103: quarter_sine = 16'd31238;
      8'd104: quarter_sine = 16'd31357;
      8'd105: quarter_sine = 16'd31471;
      8'd106: quarter_sine = 16'd31581;
      8'd107: quarter_sine = 16'd31686;
      8'd108: quarter_sine = 16'd31786;
      8'd109: quarter_sine = 16'd31881;
      8'd110: quarter_sine = 16'd31972;
      8'd111: quarter_sine = 16'd32058;
      8'd112: quarter_sine = 16'd32138;
      8'd113: quarter_sine = 16'd32214;
      8'd114: quarter_sine = 16'd32286;
      8'd115: quarter_sine = 16'd32352;
      8'd116: quarter_sine = 16'd32413;
      8'd117: quarter_sine = 16'd32470;
      8'd118: quarter_sine = 16'd32522;
      8'd119: quarter_sine = 16'd32568;
      8'd120: quarter_sine = 16'd32610;
      8'd121: quarter_sine = 16'd32647;
      8'd122: quarter_sine = 16'd32679;
      8'd123: quarter_sine = 16'd32706;
      8'd124: quarter_sine = 16'd32729;
      8'd125: quarter_sine = 16'd32746;
      8'd126: quarter_sine = 16'd32758;
      8'd127: quarter_sine = 16'd32766;
      8'd128: quarter_sine = 16'd32768;
      default: quarter_sine = 16'd0;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Bin capture
  // --------------------------------------------------------------------------
  // A missing peak is captured with X = 0, so it adds nothing to the sum. A bin
  // reads these registers and the configuration for 42 cycles, until its second
  // beat is written, and bins arrive at least 112 cycles apart.
  logic [1:0]         bin_entry;
  logic [4:0]         bin_user;
  logic [7:0]         bin_index;
  logic               bin_last;
  logic [5:0]         peak_k  [2];
  logic signed [3:0]  peak_d  [2];
  logic signed [19:0] peak_xi [2];
  logic signed [19:0] peak_xq [2];

  always_ff @(posedge clk) begin
    if (pk_valid) begin
      bin_entry  <= pk_entry;
      bin_user   <= pk_user;
      bin_index  <= pk_bin;
      bin_last   <= pk_last;
      peak_k[0]  <= p1_k;
      peak_d[0]  <= p1_d;
      peak_xi[0] <= p1_valid ? p1_xi : 20'd0;
      peak_xq[0] <= p1_valid ? p1_xq : 20'd0;
      peak_k[1]  <= p2_k;
      peak_d[1]  <= p2_d;
      peak_xi[1] <= p2_valid ? p2_xi : 20'd0;
      peak_xq[1] <= p2_valid ? p2_xq : 20'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Product sequencer
  // --------------------------------------------------------------------------
  // One real product a cycle, 32 a bin: horizon step[4:3], peak step[2],
  // product step[1:0] = XI*C (to I), XQ*S (from I), XI*S (to Q), XQ*C (to Q).
  logic       issue;
  logic [4:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue <= 1'b0;
      step  <= '0;
    end else if (pk_valid) begin
      issue <= 1'b1;
      step  <= '0;
    end else if (issue) begin
      issue <= (step != 5'd31);
      step  <= step + 5'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Phase index P = floor((16k(H+15) + d(2H+15) + 1) / 2) mod 512
  // --------------------------------------------------------------------------
  logic              step_peak;
  logic [3:0]        step_horizon;
  logic [5:0]        step_k;
  logic [4:0]        step_span;
  logic [5:0]        step_turns;
  logic signed [3:0] step_d;
  logic signed [6:0] step_slope;
  logic [8:0]        step_phase;

  assign step_peak    = step[2];
  assign step_horizon = cfg_horizons[4*step[4:3] +: 4];
  assign step_k       = peak_k[step_peak];
  assign step_span    = 5'(step_horizon) + 5'd15;
  assign step_turns   = 6'(step_k * 6'(step_span));
  assign step_d       = peak_d[step_peak];
  assign step_slope   = $signed({2'b0, step_horizon, 1'b1}) + 7'sd14;
  assign step_phase   = 9'(({step_turns, 4'd0} + 10'(step_d * step_slope) + 10'd1) >> 1);

  logic               phase_valid;
  logic [4:0]         phase_step;
  logic [8:0]         phase_index;
  logic signed [19:0] phase_x;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_valid <= 1'b0;
    end else begin
      phase_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      phase_step  <= step;
      phase_index <= step_phase;
      phase_x     <= step[0] ? peak_xq[step_peak] : peak_xi[step_peak];
    end
  end

  // --------------------------------------------------------------------------
  // Coefficient magnitude and sign by quadrant
  // --------------------------------------------------------------------------
  // C takes the cosine entry in quadrants 0 and 2 and the sine entry in 1 and
  // 3, S the other way round. C is negative in quadrants 1 and 2, S in 2 and 3.
  logic       phase_sine;
  logic       phase_from_sine;
  logic [7:0] phase_entry;
  logic       phase_negative;

  assign phase_sine      = phase_step[0] ^ phase_step[1];
  assign phase_from_sine = phase_sine ^ phase_index[7];
  assign phase_entry     = phase_from_sine ? {1'b0, phase_index[6:0]} : 8'd128 - {1'b0, phase_index[6:0]};
  assign phase_negative  = phase_sine ? phase_index[8] : (phase_index[8] ^ phase_index[7]);

  logic               coef_valid;
  logic [4:0]         coef_step;
  logic [15:0]        coef_mag;
  logic               coef_negate;
  logic signed [19:0] coef_x;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_valid <= 1'b0;
    end else begin
      coef_valid <= phase_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_valid) begin
      coef_step   <= phase_step;
      coef_mag    <= quarter_sine(phase_entry);
      coef_negate <= phase_negative ^ (phase_step[1:0] == 2'd1);
      coef_x      <= phase_x;
    end
  end

  // --------------------------------------------------------------------------
  // Product on 10-bit halves of X
  // --------------------------------------------------------------------------
  logic signed [16:0] coef_signed;

  assign coef_signed = $signed({1'b0, coef_mag});

  logic               part_valid;
  logic [4:0]         part_step;
  logic               part_negate;
  logic signed [26:0] part_high;
  logic [25:0]        part_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= coef_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (coef_valid) begin
      part_step   <= coef_step;
      part_negate <= coef_negate;
      part_high   <= 27'($signed(coef_x[19:10]) * coef_signed);
      part_low    <= 26'(coef_x[9:0] * coef_mag);
    end
  end

  logic               prod_valid;
  logic [4:0]         prod_step;
  logic               prod_negate;
  logic signed [35:0] prod_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prod_valid <= 1'b0;
    end else begin
      prod_valid <= part_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (part_valid) begin
      prod_step   <= part_step;
      prod_negate <= part_negate;
      prod_value  <= (36'(part_high) <<< 10) + 36'(part_low);
    end
  end

  // --------------------------------------------------------------------------
  // Accumulation over both peaks, S = Z1 + Z2
  // --------------------------------------------------------------------------
  logic               prod_to_q;
  logic               prod_first;
  logic signed [36:0] acc_base;
  logic signed [36:0] acc_next;
  logic signed [36:0] acc_i;
  logic signed [36:0] acc_q;

  assign prod_to_q  = prod_step[1];
  assign prod_first = ~prod_step[2] & ~prod_step[0];
  assign acc_base   = prod_first ? 37'sd0 : (prod_to_q ? acc_q : acc_i);
  assign acc_next   = acc_base + (37'(prod_value) ^ {37{prod_negate}}) + 37'(prod_negate);

  always_ff @(posedge clk) begin
    if (prod_valid && !prod_to_q) begin
      acc_i <= acc_next;
    end
    if (prod_valid && prod_to_q) begin
      acc_q <= acc_next;
    end
  end

  logic       total_valid;
  logic [1:0] total_horizon;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= prod_valid & (prod_step[2:0] == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    if (prod_valid && prod_step[2:0] == 3'd7) begin
      total_horizon <= prod_step[4:3];
    end
  end

  // --------------------------------------------------------------------------
  // V = (S + 2^14) >> 15
  // --------------------------------------------------------------------------
  logic               round_valid;
  logic [1:0]         round_horizon;
  logic signed [21:0] round_vi;
  logic signed [21:0] round_vq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= total_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (total_valid) begin
      round_horizon <= total_horizon;
      round_vi      <= 22'((acc_i + 37'sd16384) >>> 15);
      round_vq      <= 22'((acc_q + 37'sd16384) >>> 15);
    end
  end

  // --------------------------------------------------------------------------
  // Gain, I then Q through one multiplier on 11-bit halves of V
  // --------------------------------------------------------------------------
  logic               gain_second;
  logic               gain_take;
  logic signed [21:0] gain_v;
  logic signed [16:0] gain;
  logic signed [11:0] gain_v_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gain_second <= 1'b0;
    end else begin
      gain_second <= round_valid;
    end
  end

  assign gain_take  = round_valid | gain_second;
  assign gain_v     = gain_second ? round_vq : round_vi;
  assign gain       = $signed({1'b0, cfg_gain});
  assign gain_v_low = $signed({1'b0, gain_v[10:0]});

  logic               scale_valid;
  logic               scale_q;
  logic [1:0]         scale_horizon;
  logic signed [27:0] scale_high;
  logic signed [27:0] scale_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= gain_take;
    end
  end

  always_ff @(posedge clk) begin
    if (gain_take) begin
      scale_q       <= gain_second;
      scale_horizon <= round_horizon;
      scale_high    <= 28'($signed(gain_v[21:11]) * gain);
      scale_low     <= 28'(gain_v_low * gain);
    end
  end

  // --------------------------------------------------------------------------
  // O = sat16((V G + 2^10) >> 11)
  // --------------------------------------------------------------------------
  logic signed [27:0] scale_round;
  logic [15:0]        scale_clamp;

  assign scale_round = 28'(((39'(scale_high) <<< 11) + 39'(scale_low) + 39'sd1024) >>> 11);

  always_comb begin
    if (scale_round > 28'sd32767) begin
      scale_clamp = 16'h7FFF;
    end else if (scale_round < -28'sd32768) begin
      scale_clamp = 16'h8000;
    end else begin
      scale_clamp = scale_round[15:0];
    end
  end

  logic        out_valid;
  logic        out_q;
  logic [1:0]  out_horizon;
  logic [15:0] out_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= scale_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (scale_valid) begin
      out_q       <= scale_q;
      out_horizon <= scale_horizon;
      out_value   <= scale_clamp;
    end
  end

  // --------------------------------------------------------------------------
  // Beat assembly
  // --------------------------------------------------------------------------
  logic [15:0] held_i;
  logic [31:0] lower_sample;
  logic [31:0] out_sample;
  logic        beat_write;
  logic        out_beat;

  assign out_sample = {held_i, out_value};
  assign out_beat   = out_horizon[1];
  assign beat_write = out_valid & out_q & out_horizon[0];

  always_ff @(posedge clk) begin
    if (out_valid && !out_q) begin
      held_i <= out_value;
    end
    if (out_valid && out_q && !out_horizon[0]) begin
      lower_sample <= out_sample;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_done <= 1'b0;
    end else begin
      bin_done <= beat_write & out_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_write && out_beat) begin
      bin_done_last  <= bin_last;
      bin_done_entry <= bin_entry;
    end
  end

  // --------------------------------------------------------------------------
  // Output queue
  // --------------------------------------------------------------------------
  // Control admits a bin only while the queue has room for its two beats, so
  // a write never meets a full queue. Beats are written in pairs from reset,
  // so beat 0 always sits in an even slot and the pair shares one tag entry.
  // q_count counts the head register too.
  localparam int PTR_WIDTH = $clog2(QDEPTH);

  logic [63:0]          queue_data [QDEPTH];
  logic [12:0]          queue_tag  [QDEPTH/2];
  logic [PTR_WIDTH-1:0] queue_write;
  logic [PTR_WIDTH-1:0] queue_read;
  logic                 queue_pop;
  logic                 queue_stored;
  logic                 head_load;

  assign queue_pop    = q_valid & q_ready;
  assign queue_stored = (q_count != {4'b0000, q_valid});
  assign head_load    = queue_stored & (~q_valid | q_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      q_count     <= '0;
    end else begin
      if (beat_write) begin
        queue_write <= queue_write + 1'b1;
      end
      if (head_load) begin
        queue_read <= queue_read + 1'b1;
      end
      q_count <= q_count + 5'(beat_write) - 5'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_write) begin
      queue_data[queue_write] <= {out_sample, lower_sample};
    end
    if (beat_write && !out_beat) begin
      queue_tag[queue_write[PTR_WIDTH-1:1]] <= {bin_user, bin_index};
    end
  end

  // The head is a register, so the chain's merge stage in the middle of the
  // die reads no queue array. A beat reaches the head one cycle after its
  // write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_valid <= 1'b0;
    end else begin
      q_valid <= head_load | (q_valid & ~q_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      q_tag  <= {queue_tag[queue_read[PTR_WIDTH-1:1]], queue_read[0], 2'b00};
      q_data <= queue_data[queue_read];
    end
  end

  // --------------------------------------------------------------------------
  // Clock request
  // --------------------------------------------------------------------------
  assign active = pk_valid | issue | phase_valid | coef_valid | part_valid | prod_valid
                | total_valid | round_valid | gain_second | scale_valid | out_valid | bin_done
                | (q_count != '0);

endmodule
