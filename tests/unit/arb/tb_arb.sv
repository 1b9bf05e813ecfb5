`timescale 1ns / 1ps

module tb_arb;

  localparam int MAX_CYCLES = 400000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // one stimulus word per cycle
  logic [127:0] stimulus [MAX_CYCLES];
  logic [127:0] word;
  int cycles;
  string stimulus_file;

  logic        chan_valid;
  logic [1:0]  chan_lane;
  logic [6:0]  chan_frame;
  logic [2:0]  chan_k;
  logic [15:0] chan_lo;
  logic [15:0] chan_hi;
  logic        det0_valid;
  logic [5:0]  det0_bin;
  logic [4:0]  det0_score;
  logic        det0_edge;
  logic [6:0]  det0_start;
  logic [7:0]  det0_mag;
  logic        det1_valid;
  logic [5:0]  det1_bin;
  logic [4:0]  det1_score;
  logic        det1_edge;
  logic [6:0]  det1_start;
  logic [7:0]  det1_mag;
  logic        tx_phase;
  logic [2:0]  lane_reset;
  logic [2:0]  lane_alive;
  logic        capture_enable;
  logic [2:0]  merge_window;
  logic [15:0] replay_length;

  always_comb begin
    {chan_valid, chan_lane, chan_frame, chan_k, chan_lo, chan_hi} = word[127:83];
    {det0_valid, det0_bin, det0_score, det0_edge, det0_start, det0_mag} = word[82:55];
    {det1_valid, det1_bin, det1_score, det1_edge, det1_start, det1_mag} = word[54:27];
    {tx_phase, lane_reset, lane_alive, capture_enable, merge_window, replay_length} = word[26:0];
  end

  logic        ring_rd_req;
  logic        ring_rd_ready;
  logic [5:0]  ring_rd_bin;
  logic [6:0]  ring_rd_frame;
  logic        ring_rd_valid;
  logic [15:0] ring_rd_sample;
  logic [6:0]  written_index0;
  logic [6:0]  written_index1;
  logic [6:0]  written_index2;
  logic [2:0]  frame_written;
  logic [15:0] tx_data;
  logic        tx_valid;
  logic [2:0]  increment [6];
  logic        drain_idle;

  crx_ring u_ring (
    .clk            (clk),
    .rst_n          (rst_n),
    .chan_valid     (chan_valid),
    .chan_lane      (chan_lane),
    .chan_frame     (chan_frame),
    .chan_k         (chan_k),
    .chan_lo        (chan_lo),
    .chan_hi        (chan_hi),
    .lane_reset     (lane_reset),
    .ring_rd_req    (ring_rd_req),
    .ring_rd_ready  (ring_rd_ready),
    .ring_rd_bin    (ring_rd_bin),
    .ring_rd_frame  (ring_rd_frame),
    .ring_rd_valid  (ring_rd_valid),
    .ring_rd_sample (ring_rd_sample),
    .written_index0 (written_index0),
    .written_index1 (written_index1),
    .written_index2 (written_index2),
    .frame_written  (frame_written)
  );

  crx_playback u_playback (
    .clk            (clk),
    .rst_n          (rst_n),
    .det0_valid     (det0_valid),
    .det0_bin       (det0_bin),
    .det0_score     (det0_score),
    .det0_edge      (det0_edge),
    .det0_start     (det0_start),
    .det0_mag       (det0_mag),
    .det1_valid     (det1_valid),
    .det1_bin       (det1_bin),
    .det1_score     (det1_score),
    .det1_edge      (det1_edge),
    .det1_start     (det1_start),
    .det1_mag       (det1_mag),
    .lane_reset     (lane_reset),
    .lane_alive     (lane_alive),
    .capture_enable (capture_enable),
    .merge_window   (merge_window),
    .replay_length  (replay_length),
    .bin_mask       (48'd0),
    .written_index0 (written_index0),
    .written_index1 (written_index1),
    .written_index2 (written_index2),
    .frame_written  (frame_written),
    .ring_rd_req    (ring_rd_req),
    .ring_rd_ready  (ring_rd_ready),
    .ring_rd_bin    (ring_rd_bin),
    .ring_rd_frame  (ring_rd_frame),
    .ring_rd_valid  (ring_rd_valid),
    .ring_rd_sample (ring_rd_sample),
    .tx_data        (tx_data),
    .tx_valid       (tx_valid),
    .tx_phase       (tx_phase),
    .detect_inc     (increment[0]),
    .merge_inc      (increment[1]),
    .drop_full_inc  (increment[2]),
    .drop_old_inc   (increment[3]),
    .replay_inc     (increment[4]),
    .abort_inc      (increment[5]),
    .mask_inc       (),
    .drain_idle     (drain_idle)
  );

  // the model's reset state: capture off, lanes alive, nothing else
  localparam logic [127:0] RESET_WORD = {101'd0, 1'b0, 3'b000, 3'b111, 1'b0, 3'd0, 16'd0};

  int total [6];
  int idle_cycles;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file)) begin
      $fatal(1, "no +stimulus file");
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles count");
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    word = RESET_WORD;
    for (int c = 0; c < 6; c++) begin
      total[c] = 0;
    end
    idle_cycles = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      word = stimulus[cycle];
      for (int c = 0; c < 6; c++) begin
        total[c] += int'(increment[c]);
      end
      if (drain_idle) begin
        idle_cycles++;
      end
      #1;
      if (tx_phase) begin
        $display("W %0d %0d %04h", cycle, tx_valid, tx_data);
      end
    end
    $display("C %0d %0d %0d %0d %0d %0d %0d", total[0], total[1], total[2], total[3], total[4], total[5],
             idle_cycles);
    $display("DONE");
    $finish;
  end

endmodule
