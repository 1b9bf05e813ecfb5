module crx_chan
  import crx_pkg::*;
#(
  parameter int TAPS = CRX_TAPS
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [2:0]       lane_rst,
  input  logic [2:0][15:0] lane_sample,
  input  logic [2:0]       lane_valid,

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

  logic              branch_valid;
  logic [1:0]        branch_lane;
  logic [6:0]        branch_frame;
  logic [15:0][9:0]  branch_re;
  logic [15:0][9:0]  branch_im;

  crx_pfb #(
    .TAPS(TAPS)
  ) u_pfb (
    .clk(clk),
    .rst_n(rst_n),
    .lane_rst(lane_rst),
    .lane_sample(lane_sample),
    .lane_valid(lane_valid),
    .branch_valid(branch_valid),
    .branch_lane(branch_lane),
    .branch_frame(branch_frame),
    .branch_re(branch_re),
    .branch_im(branch_im)
  );

  crx_fft16 u_fft (
    .clk(clk),
    .rst_n(rst_n),
    .lane_rst(lane_rst),
    .branch_valid(branch_valid),
    .branch_lane(branch_lane),
    .branch_frame(branch_frame),
    .branch_re(branch_re),
    .branch_im(branch_im),
    .chan_valid(chan_valid),
    .chan_lane(chan_lane),
    .chan_frame(chan_frame),
    .chan_k(chan_k),
    .chan_lo(chan_lo),
    .chan_hi(chan_hi),
    .frame_done(frame_done),
    .write_index(write_index),
    .lane_alive(lane_alive)
  );

endmodule
