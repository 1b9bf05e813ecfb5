module crx_detect #(
  parameter int PIPE = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        chan_valid,
  input  logic [1:0]  chan_lane,
  input  logic [6:0]  chan_frame,
  input  logic [2:0]  chan_k,
  input  logic [15:0] chan_lo,
  input  logic [15:0] chan_hi,

  input  logic [2:0]  lane_reset,

  input  logic [23:0] sync_pattern,
  input  logic [4:0]  sync_length,
  input  logic [4:0]  sync_threshold,

  output logic        clear_busy,

  output logic        det_valid,
  output logic [5:0]  det_bin,
  output logic [4:0]  det_score,
  output logic        det_edge,
  output logic [6:0]  det_start,
  output logic [7:0]  det_mag
);

  localparam int BINS = 24;
  localparam int LAG_BITS = 4;
  localparam int HISTORY_BITS = 24;
  localparam logic [4:0] COUNT_MAX = 5'd31;

  // configuration
  logic [23:0] pattern_q;
  logic [23:0] care_q;
  logic [4:0]  length_q;
  logic [4:0]  threshold_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pattern_q <= '0;
      care_q <= '0;
      length_q <= '0;
      threshold_q <= '0;
    end else begin
      pattern_q <= sync_pattern;
      length_q <= sync_length;
      threshold_q <= sync_threshold;
      for (int i = 0; i < HISTORY_BITS; i++) begin
        care_q[i] <= 5'(i) < sync_length;
      end
    end
  end

  // clear sequencer state
  logic       lane_active;
  logic [1:0] clear_lane;
  logic [4:0] clear_word;
  logic [2:0] lane_pending;
  logic [3:0] lane_hold;

  assign lane_hold = {1'b0, lane_pending};

  // stage 1: accepted beat
  logic        s1_valid;
  logic [1:0]  s1_lane;
  logic [2:0]  s1_k;
  logic [6:0]  s1_frame;
  logic [7:0]  s1_i;
  logic [7:0]  s1_q;

  logic [15:0] chan_sample;
  logic        accept;

  assign chan_sample = (PIPE == 0) ? chan_lo : chan_hi;
  assign accept = chan_valid && chan_lane != 2'd3 && !clear_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= accept;
    end
  end

  // pipeline data loads every cycle, qualified by the valid bits
  always_ff @(posedge clk) begin
    s1_lane <= chan_lane;
    s1_k <= chan_k;
    s1_frame <= chan_frame;
    s1_i <= chan_sample[15:8];
    s1_q <= chan_sample[7:0];
  end

  // lag sample direction
  logic [6:0] sign_differ;
  logic [2:0] norm_shift;
  logic [7:0] norm_i;
  logic [7:0] norm_q;
  logic [LAG_BITS-1:0] stored_i;
  logic [LAG_BITS-1:0] stored_q;

  assign sign_differ = (s1_i[6:0] ^ {7{s1_i[7]}}) | (s1_q[6:0] ^ {7{s1_q[7]}});

  always_comb begin
    casez (sign_differ)
      7'b1??????: norm_shift = 3'd0;
      7'b01?????: norm_shift = 3'd1;
      7'b001????: norm_shift = 3'd2;
      7'b0001???: norm_shift = 3'd3;
      7'b00001??: norm_shift = 3'd4;
      7'b000001?: norm_shift = 3'd5;
      7'b0000001: norm_shift = 3'd6;
      default:    norm_shift = 3'd7;
    endcase
  end

  assign norm_i = s1_i << norm_shift;
  assign norm_q = s1_q << norm_shift;
  assign stored_i = norm_i[7:8-LAG_BITS];
  assign stored_q = norm_q[7:8-LAG_BITS];

  // lag flops, two samples per bin
  logic [LAG_BITS-1:0] lag1_i [BINS];
  logic [LAG_BITS-1:0] lag1_q [BINS];
  logic [LAG_BITS-1:0] lag2_i [BINS];
  logic [LAG_BITS-1:0] lag2_q [BINS];
  logic [BINS-1:0]     lag1_valid;
  logic [BINS-1:0]     lag2_valid;
  logic [4:0]          s1_bin;

  assign s1_bin = {s1_lane, s1_k};

  // magnitude and sync start
  logic [7:0] abs_i;
  logic [7:0] abs_q;
  logic [8:0] mag_sum;

  assign abs_i = s1_i[7] ? 8'(-s1_i) : s1_i;
  assign abs_q = s1_q[7] ? 8'(-s1_q) : s1_q;
  assign mag_sum = {1'b0, abs_i} + {1'b0, abs_q};

  logic        s2_valid;
  logic        s2_decide;
  logic [4:0]  s2_bin;
  logic [1:0]  s2_phase;
  logic [6:0]  s2_start;
  logic [7:0]  s2_mag;
  logic signed [7:0] s2_i;
  logic signed [7:0] s2_q;
  logic [LAG_BITS-1:0] s2_old_i;
  logic [LAG_BITS-1:0] s2_old_q;
  logic [LAG_BITS-1:0] s2_stored_i;
  logic [LAG_BITS-1:0] s2_stored_q;

  // older sample of this bin
  logic                old_valid;
  logic [LAG_BITS-1:0] old_i;
  logic [LAG_BITS-1:0] old_q;

  always_comb begin
    old_valid = 1'b0;
    old_i = '0;
    old_q = '0;
    for (int b = 0; b < BINS; b++) begin
      if (s1_bin == 5'(b)) begin
        old_valid = lag2_valid[b];
        old_i = lag2_i[b];
        old_q = lag2_q[b];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_decide <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_decide <= s1_valid && old_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_bin <= s1_bin;
    s2_phase <= s1_frame[1:0];
    s2_start <= s1_frame + 7'd2 - {length_q, 2'b00};
    s2_mag <= mag_sum[8] ? 8'hFF : mag_sum[7:0];
    s2_i <= s1_i;
    s2_q <= s1_q;
    s2_old_i <= old_i;
    s2_old_q <= old_q;
    s2_stored_i <= stored_i;
    s2_stored_q <= stored_q;
  end

  // lag flops shift a stage after their read, which is safe because a bin recurs no sooner than 11 cycles
  always_ff @(posedge clk) begin
    for (int b = 0; b < BINS; b++) begin
      if (s2_valid && s2_bin == 5'(b)) begin
        lag2_i[b] <= lag1_i[b];
        lag2_q[b] <= lag1_q[b];
        lag1_i[b] <= s2_stored_i;
        lag1_q[b] <= s2_stored_q;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag1_valid <= '0;
      lag2_valid <= '0;
    end else begin
      for (int b = 0; b < BINS; b++) begin
        if (lane_pending[b / 8]) begin
          lag1_valid[b] <= 1'b0;
          lag2_valid[b] <= 1'b0;
        end else if (s2_valid && s2_bin == 5'(b)) begin
          lag2_valid[b] <= lag1_valid[b];
          lag1_valid[b] <= 1'b1;
        end
      end
    end
  end

  // stage 2: cross products with the cell midpoint of the older sample
  logic signed [LAG_BITS:0]   old_i_mid;
  logic signed [LAG_BITS:0]   old_q_mid;
  logic signed [LAG_BITS+8:0] cross_a;
  logic signed [LAG_BITS+8:0] cross_b;

  assign old_i_mid = {s2_old_i, 1'b1};
  assign old_q_mid = {s2_old_q, 1'b1};
  assign cross_a = s2_q * old_i_mid;
  assign cross_b = s2_i * old_q_mid;

  logic        s3_valid;
  logic        s3_decide;
  logic [4:0]  s3_bin;
  logic [1:0]  s3_phase;
  logic [6:0]  s3_start;
  logic [7:0]  s3_mag;
  logic signed [LAG_BITS+8:0] s3_cross_a;
  logic signed [LAG_BITS+8:0] s3_cross_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_decide <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_decide <= s2_decide;
    end
  end

  always_ff @(posedge clk) begin
    s3_bin <= s2_bin;
    s3_phase <= s2_phase;
    s3_start <= s2_start;
    s3_mag <= s2_mag;
    s3_cross_a <= cross_a;
    s3_cross_b <= cross_b;
  end

  // state word read
  logic [31:0] state_rd;
  logic        state_wr_en;
  logic [7:0]  state_wr_addr;
  logic [31:0] state_wr_data;

  crx_state_ram u_state (
    .clk     (clk),
    .rd_en   (s1_valid),
    .rd_addr ({1'b0, s1_bin, s1_frame[1:0]}),
    .rd_data (state_rd),
    .wr_en   (state_wr_en),
    .wr_addr (state_wr_addr),
    .wr_data (state_wr_data)
  );

  // stage 3: decision and new state word
  logic                    decision;
  logic [HISTORY_BITS-1:0] history_next;
  logic [4:0]              count_next;
  logic                    s3_kill;
  logic                    sample_write;
  logic                    clear_write;

  assign decision = s3_cross_a > s3_cross_b;
  assign history_next = {state_rd[HISTORY_BITS-2:0], decision};
  assign count_next = (state_rd[28:24] == COUNT_MAX) ? COUNT_MAX : state_rd[28:24] + 5'd1;
  assign s3_kill = lane_hold[s3_bin[4:3]];

  // the detecting phase may sample a symbol up to three frames after it begins, so the sync start
  // moves three frames back. A history that holds only SYNC_LENGTH decisions began within the
  // lane's first six frames after the reset, where that start is frame 0 or earlier, so it takes
  // frame 0, the first frame written since the reset.
  logic early_start;

  assign early_start = state_rd[28:24] >= length_q;
  assign sample_write = s3_valid && s3_decide && !s3_kill;
  assign clear_write = clear_busy || (lane_active && !sample_write);

  logic       s4_armed;
  logic [4:0] s4_bin;
  logic [6:0] s4_start;
  logic [7:0] s4_mag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_wr_en <= 1'b0;
      s4_armed <= 1'b0;
    end else begin
      state_wr_en <= sample_write || clear_write;
      s4_armed <= sample_write && count_next >= length_q;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_write) begin
      state_wr_addr <= {1'b0, s3_bin, s3_phase};
      state_wr_data <= {3'b000, count_next, history_next};
    end else begin
      state_wr_addr <= {1'b0, clear_lane, clear_word};
      state_wr_data <= '0;
    end
    s4_bin <= s3_bin;
    s4_start <= early_start ? s3_start - 7'd3 : 7'd0;
    s4_mag <= s3_mag;
  end

  // clear sequencer
  logic       pass_done;
  logic [1:0] next_lane;

  assign pass_done = clear_write && clear_word == 5'd31;

  always_comb begin
    if (lane_pending[0]) begin
      next_lane = 2'd0;
    end else if (lane_pending[1]) begin
      next_lane = 2'd1;
    end else begin
      next_lane = 2'd2;
    end
  end

  // after reset all 96 used words are zeroed, and a lane reset clears its 32 words in free write slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy <= 1'b1;
      lane_active <= 1'b0;
      clear_lane <= 2'd0;
      clear_word <= 5'd0;
      lane_pending <= 3'b000;
    end else begin
      lane_pending <= lane_pending | lane_reset;
      if (clear_write) begin
        clear_word <= clear_word + 5'd1;
      end
      if (clear_busy) begin
        if (pass_done) begin
          if (clear_lane == 2'd2) begin
            clear_busy <= 1'b0;
            clear_lane <= 2'd0;
          end else begin
            clear_lane <= clear_lane + 2'd1;
          end
        end
      end else if (lane_active) begin
        if (pass_done) begin
          lane_active <= 1'b0;
          for (int lane = 0; lane < 3; lane++) begin
            if (clear_lane == 2'(lane)) begin
              lane_pending[lane] <= lane_reset[lane];
            end
          end
        end
      end else if (lane_pending != 3'b000) begin
        lane_active <= 1'b1;
        clear_lane <= next_lane;
        clear_word <= 5'd0;
      end
    end
  end

  // stage 4: agreement with the pattern, counted in threes, then in sixes
  logic [HISTORY_BITS-1:0] agree;
  logic [1:0]              triple_count [8];
  logic [2:0]              six_count [4];

  assign agree = care_q & ~(state_wr_data[HISTORY_BITS-1:0] ^ pattern_q);

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      triple_count[g] = 2'(agree[3*g]) + 2'(agree[3*g+1]) + 2'(agree[3*g+2]);
    end
    for (int j = 0; j < 4; j++) begin
      six_count[j] = 3'(triple_count[2*j]) + 3'(triple_count[2*j+1]);
    end
  end

  logic       s5_armed;
  logic [4:0] s5_bin;
  logic [6:0] s5_start;
  logic [7:0] s5_mag;
  logic [2:0] s5_six [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_armed <= 1'b0;
    end else begin
      s5_armed <= s4_armed;
    end
  end

  always_ff @(posedge clk) begin
    s5_bin <= s4_bin;
    s5_start <= s4_start;
    s5_mag <= s4_mag;
    s5_six <= six_count;
  end

  // stage 5: total agreement
  logic [3:0] twelve_count [2];
  logic [4:0] total_count;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      twelve_count[h] = 4'(s5_six[2*h]) + 4'(s5_six[2*h+1]);
    end
  end

  assign total_count = 5'(twelve_count[0]) + 5'(twelve_count[1]);

  logic       s6_armed;
  logic [4:0] s6_bin;
  logic [6:0] s6_start;
  logic [7:0] s6_mag;
  logic [4:0] agree_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_armed <= 1'b0;
    end else begin
      s6_armed <= s5_armed;
    end
  end

  always_ff @(posedge clk) begin
    s6_bin <= s5_bin;
    s6_start <= s5_start;
    s6_mag <= s5_mag;
    agree_count <= total_count;
  end

  // stage 6: score and kind
  logic       centre;
  logic       edge_hit;
  logic       found;

  assign centre = agree_count >= threshold_q;
  assign edge_hit = ({1'b0, agree_count} + {1'b0, threshold_q}) <= {1'b0, length_q};
  assign found = s6_armed && (centre || edge_hit) && !lane_hold[s6_bin[4:3]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_valid <= 1'b0;
      det_bin <= '0;
      det_score <= '0;
      det_edge <= 1'b0;
      det_start <= '0;
      det_mag <= '0;
    end else begin
      det_valid <= found;
      if (found) begin
        det_bin <= {s6_bin[4:3], 1'(PIPE), s6_bin[2:0]};
        det_score <= centre ? agree_count : length_q - agree_count;
        det_edge <= !centre;
        det_start <= s6_start;
        det_mag <= s6_mag;
      end
    end
  end

endmodule
