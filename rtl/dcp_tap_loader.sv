// ============================================================================
// dcp_tap_loader.sv : History reads, window and tap broadcast
// ============================================================================

module dcp_tap_loader
  import dcp_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         job_valid,
  input  logic [1:0]   job_entry,
  input  logic [4:0]   job_user,
  input  logic [7:0]   job_bin,
  input  logic [3:0]   job_newest,
  input  logic [15:0]  job_mask,
  input  logic         job_last,
  output logic         job_ready,

  input  logic [255:0] cfg_window,

  output logic         rd_req,
  output logic [3:0]   rd_bank,
  output logic [7:0]   rd_addr,
  output logic [1:0]   rd_sel,
  input  logic         rd_grant,
  input  logic         rd_valid,
  input  logic [31:0]  rd_data,

  output logic         bc_valid,
  output logic [31:0]  bc_tap,
  output logic [3:0]   bc_t,
  output logic [3:0]   bc_round,
  output logic         bc_first,
  output logic         bc_last,

  output logic         meta_valid,
  output logic [1:0]   meta_entry,
  output logic [4:0]   meta_user,
  output logic [7:0]   meta_bin,
  output logic         meta_last,

  output logic         active
);

  localparam logic [3:0] LAST_ROUND = 4'(rounds(LANES) - 1);

  // --------------------------------------------------------------------------
  // Job accept
  // --------------------------------------------------------------------------
  // A job is taken when the fill side is idle and its half of the tap store
  // has been broadcast.
  logic        fill_active;
  logic        fill_half;
  logic [1:0]  full;
  logic        accept;
  logic [15:0] job_tap_mask;

  assign job_ready = ~fill_active & ~full[fill_half];
  assign accept    = job_valid & job_ready;

  // Valid bits in tap order, oldest slot first
  always_comb begin
    for (int t = 0; t < 16; t++) begin
      job_tap_mask[t] = job_mask[4'(job_newest + 4'd1 + 4'(t))];
    end
  end

  // Bin fields per half
  logic [1:0] half_entry [2];
  logic [4:0] half_user  [2];
  logic [7:0] half_bin   [2];
  logic       half_last  [2];

  always_ff @(posedge clk) begin
    if (accept) begin
      half_entry[fill_half] <= job_entry;
      half_user[fill_half]  <= job_user;
      half_bin[fill_half]   <= job_bin;
      half_last[fill_half]  <= job_last;
    end
  end

  // --------------------------------------------------------------------------
  // History requests
  // --------------------------------------------------------------------------
  // A refused request is held and offered again in the next cycle.
  logic [3:0]  request_count;
  logic [15:0] tap_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_req        <= 1'b0;
      request_count <= '0;
    end else if (accept) begin
      rd_req        <= 1'b1;
      request_count <= '0;
    end else if (rd_req && rd_grant) begin
      rd_req        <= (request_count != 4'd15);
      request_count <= request_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      rd_bank  <= job_newest + 4'd1;
      rd_addr  <= {job_entry, job_bin[7:2]};
      rd_sel   <= job_bin[1:0];
      tap_mask <= job_tap_mask;
    end else if (rd_req && rd_grant) begin
      rd_bank  <= rd_bank + 4'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Sample and weight
  // --------------------------------------------------------------------------
  // Slots that are not valid are zeroed here, so unwritten memory never
  // reaches the product.
  logic [3:0]         return_count;
  logic               sample_valid;
  logic [3:0]         sample_t;
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [15:0] sample_weight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_count <= '0;
      sample_valid <= 1'b0;
    end else begin
      if (accept) begin
        return_count <= '0;
      end else if (rd_valid) begin
        return_count <= return_count + 4'd1;
      end
      sample_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      sample_t      <= return_count;
      sample_i      <= tap_mask[return_count] ? rd_data[31:16] : 16'h0000;
      sample_q      <= tap_mask[return_count] ? rd_data[15:0]  : 16'h0000;
      sample_weight <= cfg_window[16*return_count +: 16];
    end
  end

  // --------------------------------------------------------------------------
  // Window product, partial products
  // --------------------------------------------------------------------------
  // The weight is split into a signed high byte and an unsigned low byte,
  // and the two products are added in the next stage.
  function automatic logic signed [23:0] times_high(input logic signed [15:0] sample,
                                                    input logic signed [7:0]  weight);
    times_high = 24'(sample) * 24'(weight);
  endfunction

  function automatic logic signed [23:0] times_low(input logic signed [15:0] sample,
                                                   input logic [7:0]         weight);
    times_low = 24'(sample) * $signed(24'(weight));
  endfunction

  logic               part_valid;
  logic [3:0]         part_t;
  logic signed [23:0] part_i_high;
  logic signed [23:0] part_i_low;
  logic signed [23:0] part_q_high;
  logic signed [23:0] part_q_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      part_t      <= sample_t;
      part_i_high <= times_high(sample_i, sample_weight[15:8]);
      part_i_low  <= times_low(sample_i, sample_weight[7:0]);
      part_q_high <= times_high(sample_q, sample_weight[15:8]);
      part_q_low  <= times_low(sample_q, sample_weight[7:0]);
    end
  end

  // --------------------------------------------------------------------------
  // Sum, round, saturate and store
  // --------------------------------------------------------------------------
  // Only (-1) * (-1) reaches 2^30 and saturates.
  function automatic logic [15:0] round_q15(input logic signed [23:0] high,
                                            input logic signed [23:0] low);
    logic signed [31:0] product;
    logic signed [16:0] shifted;
    product = $signed({high, 8'h00}) + 32'(low);
    shifted = 17'((product + 32'sd16384) >>> 15);
    if (shifted > 17'sd32767) begin
      round_q15 = 16'h7FFF;
    end else begin
      round_q15 = shifted[15:0];
    end
  endfunction

  logic [31:0] store [2][16];

  always_ff @(posedge clk) begin
    if (part_valid) begin
      store[fill_half][part_t] <= {round_q15(part_i_high, part_i_low), round_q15(part_q_high, part_q_low)};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_active <= 1'b0;
      fill_half   <= 1'b0;
    end else if (accept) begin
      fill_active <= 1'b1;
    end else if (part_valid && part_t == 4'd15) begin
      fill_active <= 1'b0;
      fill_half   <= ~fill_half;
    end
  end

  // --------------------------------------------------------------------------
  // Broadcast sequence
  // --------------------------------------------------------------------------
  // The next bin starts in the cycle after the last tap of the current one
  // when its half is already full.
  logic       read_valid;
  logic       read_half;
  logic [3:0] read_t;
  logic [3:0] read_round;
  logic       bin_end;
  logic       next_half;
  logic       bin_start;

  assign bin_end   = read_valid & (read_t == 4'd15) & (read_round == LAST_ROUND);
  assign next_half = bin_end ? ~read_half : read_half;
  assign bin_start = (~read_valid | bin_end) & full[next_half];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_half  <= 1'b0;
      read_t     <= '0;
      read_round <= '0;
    end else begin
      read_half <= next_half;
      if (bin_start) begin
        read_valid <= 1'b1;
        read_t     <= '0;
        read_round <= '0;
      end else if (bin_end) begin
        read_valid <= 1'b0;
      end else if (read_valid) begin
        read_t <= read_t + 4'd1;
        if (read_t == 4'd15) begin
          read_round <= read_round + 4'd1;
        end
      end
    end
  end

  // Half status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (part_valid && part_t == 4'd15 && fill_half == 1'(h)) begin
          full[h] <= 1'b1;
        end else if (bin_end && read_half == 1'(h)) begin
          full[h] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Broadcast and bin registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid   <= 1'b0;
      meta_valid <= 1'b0;
    end else begin
      bc_valid   <= read_valid;
      meta_valid <= read_valid & (read_t == 4'd0) & (read_round == 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      bc_tap     <= store[read_half][read_t];
      bc_t       <= read_t;
      bc_round   <= read_round;
      bc_first   <= (read_t == 4'd0);
      bc_last    <= (read_t == 4'd15);
      meta_entry <= half_entry[read_half];
      meta_user  <= half_user[read_half];
      meta_bin   <= half_bin[read_half];
      meta_last  <= half_last[read_half];
    end
  end

  assign active = accept | fill_active | (|full) | read_valid | bc_valid | meta_valid;

endmodule
