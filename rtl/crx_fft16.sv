module crx_fft16
  import crx_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [2:0]       lane_rst,

  input  logic             branch_valid,
  input  logic [1:0]       branch_lane,
  input  logic [6:0]       branch_frame,
  input  logic [15:0][9:0] branch_re,
  input  logic [15:0][9:0] branch_im,

  output logic             chan_valid,
  output logic [1:0]       chan_lane,
  output logic [6:0]       chan_frame,
  output logic [2:0]       chan_k,
  output logic [15:0]      chan_lo,
  output logic [15:0]      chan_hi,

  output logic [2:0]       frame_done,
  output logic [2:0][6:0]  write_index,
  output logic [2:0]       lane_alive
);

  localparam int BRANCH_W = 10;
  localparam int SUM_W = 11;
  localparam int DFT4_W = 12;
  localparam int PAIR_W = 13;
  localparam int ROT45 = 181;
  localparam int ROT45_SHIFT = 8;
  localparam int SCALED_W = PAIR_W + 9;
  localparam int TWIDDLED_W = 13;
  localparam int HALF_W = 14;
  localparam int TWIDDLE_W = 12;
  localparam int TWIDDLE_SHIFT = 10;
  localparam int PRODUCT_W = 24;
  localparam int ROTATED_W = 14;
  localparam int BIN_W = 15;
  localparam int OUT_SHIFT = 4;
  localparam int STAGES = 4;

  // the unused lane code 3 is held in reset
  logic [3:0] lane_hold;

  assign lane_hold = {1'b1, lane_rst};

  // beat issue
  logic       issue_active;
  logic [2:0] issue_k;
  logic [1:0] issue_lane;
  logic [6:0] issue_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_k <= '0;
      issue_lane <= '0;
      issue_frame <= '0;
    end else if (branch_valid && !lane_hold[branch_lane]) begin
      issue_active <= 1'b1;
      issue_k <= '0;
      issue_lane <= branch_lane;
      issue_frame <= branch_frame;
    end else if (issue_active) begin
      issue_k <= issue_k + 3'd1;
      if (issue_k == 3'd7 || lane_hold[issue_lane]) begin
        issue_active <= 1'b0;
      end
    end
  end

  // beat tags along the pipeline
  logic [STAGES-1:0]      beat_valid;
  logic [STAGES-1:0][2:0] beat_k;
  logic [STAGES-1:0][1:0] beat_lane;
  logic [STAGES-1:0][6:0] beat_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= '0;
    end else begin
      beat_valid[0] <= issue_active && !lane_hold[issue_lane];
      for (int stage = 1; stage < STAGES; stage++) begin
        beat_valid[stage] <= beat_valid[stage - 1] && !lane_hold[beat_lane[stage - 1]];
      end
    end
  end

  always_ff @(posedge clk) begin
    beat_k[0] <= issue_k;
    beat_lane[0] <= issue_lane;
    beat_frame[0] <= issue_frame;
    for (int stage = 1; stage < STAGES; stage++) begin
      beat_k[stage] <= beat_k[stage - 1];
      beat_lane[stage] <= beat_lane[stage - 1];
      beat_frame[stage] <= beat_frame[stage - 1];
    end
  end

  // four-point transforms at r = k mod 4
  logic [1:0] r;
  logic signed [BRANCH_W-1:0] b_re [16];
  logic signed [BRANCH_W-1:0] b_im [16];
  logic signed [DFT4_W-1:0] y_re [4];
  logic signed [DFT4_W-1:0] y_im [4];

  assign r = issue_k[1:0];

  always_comb begin
    for (int branch = 0; branch < 16; branch++) begin
      b_re[branch] = signed'(branch_re[branch]);
      b_im[branch] = signed'(branch_im[branch]);
    end
  end

  for (genvar group = 0; group < 4; group++) begin : g_dft4
    logic signed [SUM_W-1:0] s0_re;
    logic signed [SUM_W-1:0] s0_im;
    logic signed [SUM_W-1:0] s1_re;
    logic signed [SUM_W-1:0] s1_im;

    always_comb begin
      if (r[0]) begin
        s0_re = SUM_W'(b_re[group]) - SUM_W'(b_re[group + 8]);
        s0_im = SUM_W'(b_im[group]) - SUM_W'(b_im[group + 8]);
        s1_re = SUM_W'(b_re[group + 4]) - SUM_W'(b_re[group + 12]);
        s1_im = SUM_W'(b_im[group + 4]) - SUM_W'(b_im[group + 12]);
      end else begin
        s0_re = SUM_W'(b_re[group]) + SUM_W'(b_re[group + 8]);
        s0_im = SUM_W'(b_im[group]) + SUM_W'(b_im[group + 8]);
        s1_re = SUM_W'(b_re[group + 4]) + SUM_W'(b_re[group + 12]);
        s1_im = SUM_W'(b_im[group + 4]) + SUM_W'(b_im[group + 12]);
      end
    end

    // s1 turned by (-j)^r
    always_comb begin
      case (r)
        2'd0: begin
          y_re[group] = DFT4_W'(s0_re) + DFT4_W'(s1_re);
          y_im[group] = DFT4_W'(s0_im) + DFT4_W'(s1_im);
        end
        2'd1: begin
          y_re[group] = DFT4_W'(s0_re) + DFT4_W'(s1_im);
          y_im[group] = DFT4_W'(s0_im) - DFT4_W'(s1_re);
        end
        2'd2: begin
          y_re[group] = DFT4_W'(s0_re) - DFT4_W'(s1_re);
          y_im[group] = DFT4_W'(s0_im) - DFT4_W'(s1_im);
        end
        default: begin
          y_re[group] = DFT4_W'(s0_re) - DFT4_W'(s1_im);
          y_im[group] = DFT4_W'(s0_im) + DFT4_W'(s1_re);
        end
      endcase
    end
  end

  // eighth-turn operands
  logic signed [DFT4_W-1:0] plain_re [2];
  logic signed [DFT4_W-1:0] plain_im [2];
  logic signed [PAIR_W-1:0] pair_p [2];
  logic signed [PAIR_W-1:0] pair_q [2];

  for (genvar half = 0; half < 2; half++) begin : g_pair
    logic signed [PAIR_W-1:0] a;
    logic signed [PAIR_W-1:0] b;

    assign a = PAIR_W'(y_re[half + 2]);
    assign b = PAIR_W'(y_im[half + 2]);

    always_ff @(posedge clk) begin
      case (r)
        2'd0: begin
          pair_p[half] <= a;
          pair_q[half] <= b;
        end
        2'd1: begin
          pair_p[half] <= a + b;
          pair_q[half] <= b - a;
        end
        2'd2: begin
          pair_p[half] <= b;
          pair_q[half] <= -a;
        end
        default: begin
          pair_p[half] <= b - a;
          pair_q[half] <= -a - b;
        end
      endcase
      plain_re[half] <= y_re[half];
      plain_im[half] <= y_im[half];
    end
  end

  // eighth turn scaled by 1/sqrt(2) on odd r
  logic signed [TWIDDLED_W-1:0] turned_re [2];
  logic signed [TWIDDLED_W-1:0] turned_im [2];

  for (genvar half = 0; half < 2; half++) begin : g_turn
    logic signed [SCALED_W-1:0] scaled_p;
    logic signed [SCALED_W-1:0] scaled_q;

    assign scaled_p = pair_p[half] * SCALED_W'(ROT45) + SCALED_W'(1 << (ROT45_SHIFT - 1));
    assign scaled_q = pair_q[half] * SCALED_W'(ROT45) + SCALED_W'(1 << (ROT45_SHIFT - 1));

    always_comb begin
      if (beat_k[0][0]) begin
        turned_re[half] = TWIDDLED_W'(scaled_p >>> ROT45_SHIFT);
        turned_im[half] = TWIDDLED_W'(scaled_q >>> ROT45_SHIFT);
      end else begin
        turned_re[half] = TWIDDLED_W'(pair_p[half]);
        turned_im[half] = TWIDDLED_W'(pair_q[half]);
      end
    end
  end

  // half transforms
  // the output rounding constant rides on the even half
  logic signed [HALF_W-1:0] even_re;
  logic signed [HALF_W-1:0] even_im;
  logic signed [HALF_W-1:0] odd_re;
  logic signed [HALF_W-1:0] odd_im;
  logic signed [HALF_W:0]   odd_sum;
  logic signed [HALF_W-1:0] out_bias;

  assign out_bias = HALF_W'(1 << (OUT_SHIFT - 1));

  always_ff @(posedge clk) begin
    if (beat_k[0][2]) begin
      even_re <= HALF_W'(plain_re[0]) - HALF_W'(turned_re[0]) + out_bias;
      even_im <= HALF_W'(plain_im[0]) - HALF_W'(turned_im[0]) + out_bias;
      odd_re <= HALF_W'(plain_re[1]) - HALF_W'(turned_re[1]);
      odd_im <= HALF_W'(plain_im[1]) - HALF_W'(turned_im[1]);
      odd_sum <= (HALF_W + 1)'(plain_re[1]) + (HALF_W + 1)'(plain_im[1])
                 - (HALF_W + 1)'(turned_re[1]) - (HALF_W + 1)'(turned_im[1]);
    end else begin
      even_re <= HALF_W'(plain_re[0]) + HALF_W'(turned_re[0]) + out_bias;
      even_im <= HALF_W'(plain_im[0]) + HALF_W'(turned_im[0]) + out_bias;
      odd_re <= HALF_W'(plain_re[1]) + HALF_W'(turned_re[1]);
      odd_im <= HALF_W'(plain_im[1]) + HALF_W'(turned_im[1]);
      odd_sum <= (HALF_W + 1)'(plain_re[1]) + (HALF_W + 1)'(plain_im[1])
                 + (HALF_W + 1)'(turned_re[1]) + (HALF_W + 1)'(turned_im[1]);
    end
  end

  // twiddle W16^k = C - jS by three products
  // re = C(a + b) - b(C - S) and im = C(a + b) - a(C + S)
  logic signed [TWIDDLE_W-1:0] twiddle_cos;
  logic signed [TWIDDLE_W-1:0] twiddle_diff;
  logic signed [TWIDDLE_W-1:0] twiddle_sum;

  always_ff @(posedge clk) begin
    case (beat_k[0])
      3'd0: begin
        twiddle_cos <= 12'sd1024;
        twiddle_diff <= 12'sd1024;
        twiddle_sum <= 12'sd1024;
      end
      3'd1: begin
        twiddle_cos <= 12'sd946;
        twiddle_diff <= 12'sd554;
        twiddle_sum <= 12'sd1338;
      end
      3'd2: begin
        twiddle_cos <= 12'sd724;
        twiddle_diff <= 12'sd0;
        twiddle_sum <= 12'sd1448;
      end
      3'd3: begin
        twiddle_cos <= 12'sd392;
        twiddle_diff <= -12'sd554;
        twiddle_sum <= 12'sd1338;
      end
      3'd4: begin
        twiddle_cos <= 12'sd0;
        twiddle_diff <= -12'sd1024;
        twiddle_sum <= 12'sd1024;
      end
      3'd5: begin
        twiddle_cos <= -12'sd392;
        twiddle_diff <= -12'sd1338;
        twiddle_sum <= 12'sd554;
      end
      3'd6: begin
        twiddle_cos <= -12'sd724;
        twiddle_diff <= -12'sd1448;
        twiddle_sum <= 12'sd0;
      end
      default: begin
        twiddle_cos <= -12'sd946;
        twiddle_diff <= -12'sd1338;
        twiddle_sum <= -12'sd554;
      end
    endcase
  end

  logic signed [PRODUCT_W-1:0] product_common;
  logic signed [PRODUCT_W-1:0] product_re;
  logic signed [PRODUCT_W-1:0] product_im;
  logic signed [HALF_W-1:0] even_d_re;
  logic signed [HALF_W-1:0] even_d_im;

  always_ff @(posedge clk) begin
    product_common <= odd_sum * twiddle_cos;
    product_re <= odd_im * twiddle_diff;
    product_im <= odd_re * twiddle_sum;
    even_d_re <= even_re;
    even_d_im <= even_im;
  end

  logic signed [PRODUCT_W-1:0] sum_re;
  logic signed [PRODUCT_W-1:0] sum_im;
  logic signed [ROTATED_W-1:0] rotated_re;
  logic signed [ROTATED_W-1:0] rotated_im;
  logic signed [HALF_W-1:0] even_e_re;
  logic signed [HALF_W-1:0] even_e_im;

  assign sum_re = product_common - product_re + PRODUCT_W'(1 << (TWIDDLE_SHIFT - 1));
  assign sum_im = product_common - product_im + PRODUCT_W'(1 << (TWIDDLE_SHIFT - 1));

  always_ff @(posedge clk) begin
    rotated_re <= ROTATED_W'(sum_re >>> TWIDDLE_SHIFT);
    rotated_im <= ROTATED_W'(sum_im >>> TWIDDLE_SHIFT);
    even_e_re <= even_d_re;
    even_e_im <= even_d_im;
  end

  // last butterfly, rounding and saturation
  // fft bin k + 8 goes out as chan_lo and bin k as chan_hi
  function automatic logic [7:0] to_sample(input logic signed [BIN_W-1:0] value);
    logic signed [BIN_W-OUT_SHIFT-1:0] shifted;
    shifted = (BIN_W - OUT_SHIFT)'(value >>> OUT_SHIFT);
    if (shifted > (BIN_W - OUT_SHIFT)'(127)) begin
      return 8'h7F;
    end
    if (shifted < -(BIN_W - OUT_SHIFT)'(128)) begin
      return 8'h80;
    end
    return shifted[7:0];
  endfunction

  logic signed [BIN_W-1:0] bin_hi_re;
  logic signed [BIN_W-1:0] bin_hi_im;
  logic signed [BIN_W-1:0] bin_lo_re;
  logic signed [BIN_W-1:0] bin_lo_im;

  assign bin_hi_re = BIN_W'(even_e_re) + BIN_W'(rotated_re);
  assign bin_hi_im = BIN_W'(even_e_im) + BIN_W'(rotated_im);
  assign bin_lo_re = BIN_W'(even_e_re) - BIN_W'(rotated_re);
  assign bin_lo_im = BIN_W'(even_e_im) - BIN_W'(rotated_im);

  logic       last_valid;
  logic [1:0] last_lane;
  logic [2:0] last_k;
  logic [6:0] last_frame;

  assign last_valid = beat_valid[STAGES - 1] && !lane_hold[beat_lane[STAGES - 1]];
  assign last_lane = beat_lane[STAGES - 1];
  assign last_k = beat_k[STAGES - 1];
  assign last_frame = beat_frame[STAGES - 1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_valid <= 1'b0;
      chan_lane <= '0;
      chan_frame <= '0;
      chan_k <= '0;
      chan_lo <= '0;
      chan_hi <= '0;
    end else begin
      chan_valid <= last_valid;
      if (last_valid) begin
        chan_lane <= last_lane;
        chan_frame <= last_frame;
        chan_k <= last_k;
        chan_lo <= {to_sample(bin_lo_re), to_sample(bin_lo_im)};
        chan_hi <= {to_sample(bin_hi_re), to_sample(bin_hi_im)};
      end
    end
  end

  // frame completion and liveness
  logic [CRX_LANES-1:0][6:0] alive_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_done <= '0;
      write_index <= '0;
      alive_count <= '0;
    end else begin
      for (int lane = 0; lane < CRX_LANES; lane++) begin
        frame_done[lane] <= 1'b0;
        if (lane_rst[lane]) begin
          write_index[lane] <= '0;
          alive_count[lane] <= '0;
        end else if (last_valid && last_lane == 2'(lane) && last_k == 3'd7) begin
          frame_done[lane] <= 1'b1;
          write_index[lane] <= last_frame + 7'd1;
          alive_count[lane] <= 7'(CRX_LANE_TIMEOUT);
        end else if (alive_count[lane] != 7'd0) begin
          alive_count[lane] <= alive_count[lane] - 7'd1;
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < CRX_LANES; lane++) begin
      lane_alive[lane] = alive_count[lane] != 7'd0;
    end
  end

endmodule
