// ============================================================================
// dcp_peak.sv : Doppler peak search and interpolation
// ============================================================================

module dcp_peak #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                lane_valid,
  input  logic [LANES*40-1:0] lane_x,

  input  logic                meta_valid,
  input  logic [1:0]          meta_entry,
  input  logic [4:0]          meta_user,
  input  logic [7:0]          meta_bin,
  input  logic                meta_last,

  output logic                pk_valid,
  output logic [1:0]          pk_entry,
  output logic [4:0]          pk_user,
  output logic [7:0]          pk_bin,
  output logic                pk_last,

  output logic                p1_valid,
  output logic [5:0]          p1_k,
  output logic [3:0]          p1_d,
  output logic [19:0]         p1_xi,
  output logic [19:0]         p1_xq,

  output logic                p2_valid,
  output logic [5:0]          p2_k,
  output logic [3:0]          p2_d,
  output logic [19:0]         p2_xi,
  output logic [19:0]         p2_xq,

  output logic                active
);

  localparam int LEFT_WIDTH = $clog2(LANES + 1);

  // --------------------------------------------------------------------------
  // Round capture and serializer
  // --------------------------------------------------------------------------
  // The stream runs k = 0..63 and then replays X_0 and X_1 as indices 64 and
  // 65, so the circular neighbours of bins 63 and 0 reach the window in order.
  // Rounds arrive at least 16 cycles apart, which leaves time for a round and
  // the replay to drain before the next round overwrites the capture.
  logic [39:0]           capture [LANES];
  logic [LEFT_WIDTH-1:0] serial_left;
  logic [6:0]            serial_index;
  logic [39:0]           replay_x0;
  logic [39:0]           replay_x1;
  logic                  serial_emit;
  logic                  serial_replay;
  logic [39:0]           serial_x;
  logic [6:0]            room;
  logic [LEFT_WIDTH-1:0] round_count;

  assign serial_replay = serial_index[6];
  assign serial_emit   = (serial_left != '0) | serial_replay;
  assign serial_x      = !serial_replay ? capture[0] : (serial_index[0] ? replay_x1 : replay_x0);
  assign room          = 7'd64 - serial_index;
  assign round_count   = (room < 7'(LANES)) ? LEFT_WIDTH'(room) : LEFT_WIDTH'(LANES);

  always_ff @(posedge clk) begin
    if (lane_valid) begin
      for (int l = 0; l < LANES; l++) begin
        capture[l] <= lane_x[40*l +: 40];
      end
    end else if (serial_left != '0) begin
      for (int l = 0; l < LANES - 1; l++) begin
        capture[l] <= capture[l + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serial_left  <= '0;
      serial_index <= '0;
    end else begin
      if (lane_valid) begin
        serial_left <= round_count;
      end else if (serial_left != '0) begin
        serial_left <= serial_left - 1'b1;
      end

      if (serial_emit) begin
        serial_index <= (serial_index == 7'd65) ? 7'd0 : serial_index + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (serial_left != '0 && serial_index == 7'd0) begin
      replay_x0 <= capture[0];
    end
    if (serial_left != '0 && serial_index == 7'd1) begin
      replay_x1 <= capture[0];
    end
  end

  // --------------------------------------------------------------------------
  // Magnitude squared on 10-bit halves, X^2 = {h^2, l^2} + (h l << 11)
  // --------------------------------------------------------------------------
  logic               stream_valid;
  logic [6:0]         stream_index;
  logic [39:0]        stream_x;

  always_ff @(posedge clk) begin
    if (serial_emit) begin
      stream_index <= serial_index;
      stream_x     <= serial_x;
    end
  end

  logic signed [9:0]  high_i;
  logic signed [9:0]  high_q;
  logic signed [10:0] low_i;
  logic signed [10:0] low_q;

  assign high_i = stream_x[39:30];
  assign high_q = stream_x[19:10];
  assign low_i  = $signed({1'b0, stream_x[29:20]});
  assign low_q  = $signed({1'b0, stream_x[9:0]});

  logic               square_valid;
  logic [6:0]         square_index;
  logic [39:0]        square_x;
  logic [18:0]        square_hh_i;
  logic [18:0]        square_hh_q;
  logic signed [19:0] square_hl_i;
  logic signed [19:0] square_hl_q;
  logic [19:0]        square_ll_i;
  logic [19:0]        square_ll_q;

  always_ff @(posedge clk) begin
    if (stream_valid) begin
      square_index <= stream_index;
      square_x     <= stream_x;
      square_hh_i  <= 19'(high_i * high_i);
      square_hh_q  <= 19'(high_q * high_q);
      square_hl_i  <= 20'(high_i * low_i);
      square_hl_q  <= 20'(high_q * low_q);
      square_ll_i  <= 20'(stream_x[29:20] * stream_x[29:20]);
      square_ll_q  <= 20'(stream_x[9:0] * stream_x[9:0]);
    end
  end

  logic               mag_valid;
  logic [6:0]         mag_index;
  logic [39:0]        mag_x;
  logic [39:0]        mag_m;

  always_ff @(posedge clk) begin
    if (square_valid) begin
      mag_index <= square_index;
      mag_x     <= square_x;
      mag_m     <= 40'({square_hh_i, square_ll_i}) + 40'({square_hh_q, square_ll_q})
                 + (40'(square_hl_i) <<< 11) + (40'(square_hl_q) <<< 11);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_valid <= 1'b0;
      square_valid <= 1'b0;
      mag_valid    <= 1'b0;
    end else begin
      stream_valid <= serial_emit;
      square_valid <= stream_valid;
      mag_valid    <= square_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Neighbour window
  // --------------------------------------------------------------------------
  logic [39:0] m_below;
  logic [39:0] m_centre;
  logic [39:0] m_above;
  logic [39:0] x_centre;
  logic [39:0] x_above;
  logic [6:0]  index_centre;
  logic [6:0]  index_above;
  logic        window_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= mag_valid & (mag_index >= 7'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (mag_valid) begin
      m_below      <= m_centre;
      m_centre     <= m_above;
      m_above      <= mag_m;
      x_centre     <= x_above;
      x_above      <= mag_x;
      index_centre <= index_above;
      index_above  <= mag_index;
    end
  end

  // --------------------------------------------------------------------------
  // Local maximum and interpolation terms
  // --------------------------------------------------------------------------
  logic               eval_valid;
  logic               eval_peak;
  logic               eval_first;
  logic               eval_final;
  logic [5:0]         eval_k;
  logic [39:0]        eval_m;
  logic [39:0]        eval_x;
  logic signed [40:0] eval_num;
  logic signed [41:0] eval_den;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eval_valid <= 1'b0;
    end else begin
      eval_valid <= window_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (window_valid) begin
      eval_peak  <= (m_centre > m_below) & (m_centre >= m_above);
      eval_first <= (index_centre == 7'd1);
      eval_final <= (index_centre == 7'd64);
      eval_k     <= index_centre[5:0];
      eval_m     <= m_centre;
      eval_x     <= x_centre;
      eval_num   <= $signed({1'b0, m_above}) - $signed({1'b0, m_below});
      eval_den   <= $signed({1'b0, m_centre, 1'b0}) - $signed({2'b0, m_below}) - $signed({2'b0, m_above});
    end
  end

  // --------------------------------------------------------------------------
  // Offset d = floor((8N + D) / 2D) by comparison with odd multiples of D
  // --------------------------------------------------------------------------
  logic               mult_valid;
  logic               mult_peak;
  logic               mult_first;
  logic               mult_final;
  logic [5:0]         mult_k;
  logic [39:0]        mult_m;
  logic [39:0]        mult_x;
  logic signed [44:0] mult_num8;
  logic signed [44:0] mult_den [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mult_valid <= 1'b0;
    end else begin
      mult_valid <= eval_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (eval_valid) begin
      mult_peak   <= eval_peak;
      mult_first  <= eval_first;
      mult_final  <= eval_final;
      mult_k      <= eval_k;
      mult_m      <= eval_m;
      mult_x      <= eval_x;
      mult_num8   <= 45'(eval_num) <<< 3;
      mult_den[0] <= 45'(eval_den);
      mult_den[1] <= (45'(eval_den) <<< 1) + 45'(eval_den);
      mult_den[2] <= (45'(eval_den) <<< 2) + 45'(eval_den);
      mult_den[3] <= (45'(eval_den) <<< 3) - 45'(eval_den);
    end
  end

  logic [7:0]         at_least;
  logic [3:0]         at_least_count;
  logic signed [45:0] above_low  [4];
  logic signed [45:0] above_high [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      above_low[j]    = 46'(mult_num8) + 46'(mult_den[j]);
      above_high[j]   = 46'(mult_num8) - 46'(mult_den[j]);
      at_least[3 - j] = ~above_low[j][45];
      at_least[4 + j] = ~above_high[j][45];
    end
    at_least_count = '0;
    for (int j = 0; j < 8; j++) begin
      at_least_count = at_least_count + 4'(at_least[j]);
    end
  end

  logic              cand_valid;
  logic              cand_peak;
  logic              cand_first;
  logic              cand_final;
  logic [5:0]        cand_k;
  logic signed [3:0] cand_d;
  logic [39:0]       cand_m;
  logic [39:0]       cand_x;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
    end else begin
      cand_valid <= mult_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (mult_valid) begin
      cand_peak  <= mult_peak;
      cand_first <= mult_first;
      cand_final <= mult_final;
      cand_k     <= mult_k;
      cand_d     <= at_least_count - 4'd4;
      cand_m     <= mult_m;
      cand_x     <= mult_x;
    end
  end

  // --------------------------------------------------------------------------
  // Two largest maxima
  // --------------------------------------------------------------------------
  // Bin 1 is evaluated first and starts from an empty pair. Bin 0 is evaluated
  // last, so it wins ties against every bin kept so far.
  logic              top1_valid;
  logic [5:0]        top1_k;
  logic signed [3:0] top1_d;
  logic [39:0]       top1_m;
  logic [39:0]       top1_x;
  logic              top2_valid;
  logic [5:0]        top2_k;
  logic signed [3:0] top2_d;
  logic [39:0]       top2_m;
  logic [39:0]       top2_x;

  logic held1;
  logic held2;
  logic beats1;
  logic beats2;

  assign held1  = top1_valid & ~cand_first;
  assign held2  = top2_valid & ~cand_first;
  assign beats1 = ~held1 | (cand_m > top1_m) | (cand_final & (cand_m == top1_m));
  assign beats2 = ~held2 | (cand_m > top2_m) | (cand_final & (cand_m == top2_m));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top1_valid <= 1'b0;
      top2_valid <= 1'b0;
    end else if (cand_valid) begin
      if (cand_peak && beats1) begin
        top1_valid <= 1'b1;
        top2_valid <= held1;
      end else if (cand_peak && beats2) begin
        top1_valid <= held1;
        top2_valid <= 1'b1;
      end else begin
        top1_valid <= held1;
        top2_valid <= held2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cand_valid && cand_peak && beats1) begin
      top1_k <= cand_k;
      top1_d <= cand_d;
      top1_m <= cand_m;
      top1_x <= cand_x;
    end
    if (cand_valid && cand_peak && beats1) begin
      top2_k <= top1_k;
      top2_d <= top1_d;
      top2_m <= top1_m;
      top2_x <= top1_x;
    end else if (cand_valid && cand_peak && beats2) begin
      top2_k <= cand_k;
      top2_d <= cand_d;
      top2_m <= cand_m;
      top2_x <= cand_x;
    end
  end

  // --------------------------------------------------------------------------
  // Result, peak 2 kept only when dominant (8 M2 >= M1)
  // --------------------------------------------------------------------------
  logic result_due;
  logic second_dominant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_due      <= 1'b0;
      pk_valid        <= 1'b0;
      second_dominant <= 1'b0;
    end else begin
      result_due <= cand_valid & cand_final;
      pk_valid   <= result_due;
      if (result_due) begin
        second_dominant <= ({top2_m, 3'b000} >= {3'b000, top1_m});
      end
    end
  end

  assign p1_valid = top1_valid;
  assign p1_k     = top1_k;
  assign p1_d     = top1_d;
  assign p1_xi    = top1_x[39:20];
  assign p1_xq    = top1_x[19:0];
  assign p2_valid = top2_valid & second_dominant;
  assign p2_k     = top2_k;
  assign p2_d     = top2_d;
  assign p2_xi    = top2_x[39:20];
  assign p2_xq    = top2_x[19:0];

  // --------------------------------------------------------------------------
  // Bin metadata queue
  // --------------------------------------------------------------------------
  // A bin's metadata arrives when its broadcast starts and leaves with its
  // result, so at most two bins are outstanding.
  logic [15:0] meta_store [4];
  logic [1:0]  meta_write;
  logic [1:0]  meta_read;
  logic [15:0] meta_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_write <= '0;
      meta_read  <= '0;
    end else begin
      if (meta_valid) begin
        meta_write <= meta_write + 2'd1;
      end
      if (pk_valid) begin
        meta_read <= meta_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (meta_valid) begin
      meta_store[meta_write] <= {meta_entry, meta_user, meta_bin, meta_last};
    end
  end

  assign meta_head = meta_store[meta_read];
  assign pk_entry  = meta_head[15:14];
  assign pk_user   = meta_head[13:9];
  assign pk_bin    = meta_head[8:1];
  assign pk_last   = meta_head[0];

  // --------------------------------------------------------------------------
  // Clock request
  // --------------------------------------------------------------------------
  assign active = lane_valid | meta_valid | serial_emit | stream_valid | square_valid | mag_valid
                | window_valid | eval_valid | mult_valid | cand_valid | result_due | pk_valid;

endmodule
