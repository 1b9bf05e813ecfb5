`timescale 1ns/1ps

module crx_chan_tb;

  parameter int TAPS = 4;

  localparam int LANES = 3;
  localparam int MAX_SAMPLES = 4096;
  localparam int MAX_WORDS = 8192;
  localparam int WATCHDOG = 200000;
  localparam int DRAIN = 400;
  localparam int RESET_CYCLES = 3;
  localparam int CUT_FRAMES = 3;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic [2:0]       lane_rst = '0;
  logic [2:0][15:0] lane_sample = '0;
  logic [2:0]       lane_valid = '0;

  logic             chan_valid;
  logic [1:0]       chan_lane;
  logic [6:0]       chan_frame;
  logic [2:0]       chan_k;
  logic [15:0]      chan_lo;
  logic [15:0]      chan_hi;
  logic [2:0]       frame_done;
  logic [2:0][6:0]  write_index;
  logic [2:0]       lane_alive;

  crx_chan #(
    .TAPS(TAPS)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .lane_rst(lane_rst),
    .lane_sample(lane_sample),
    .lane_valid(lane_valid),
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

  always #3.676 clk = ~clk;

  // vectors written by gen_vectors.py
  logic [31:0] plan [12];
  logic [15:0] adc [2 * LANES * MAX_SAMPLES];
  logic [15:0] model_bins [2 * LANES * MAX_WORDS];

  function automatic int samples_of(int lane, int segment);
    return int'(plan[4 * lane + 2 * segment]);
  endfunction

  function automatic int frames_of(int lane, int segment);
    return int'(plan[4 * lane + 2 * segment + 1]);
  endfunction

  // sample delivery: lane rates nominal, 3% fast and 1% slow, with jitter
  int rate_num [LANES] = '{4, 103, 99};
  int rate_den [LANES] = '{17, 425, 425};
  int phase [LANES];
  int due [LANES];
  int send_segment [LANES];
  int send_index [LANES];
  int reset_wait [LANES];
  int reset_left [LANES];
  bit lane_finished [LANES];

  // expectation per lane
  int expect_segment [LANES];
  int expect_frame [LANES];
  int expect_k [LANES];
  int matched [LANES][2];
  int since_done [LANES] = '{1000, 1000, 1000};

  int errors = 0;
  int beats = 0;
  int cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 12) begin
      $display("mismatch at cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic check_outputs();
    int lane;
    int index;
    int base;
    logic [15:0] want_lo;
    logic [15:0] want_hi;
    for (int other = 0; other < LANES; other++) begin
      if (frame_done[other] && !(chan_valid && int'(chan_lane) == other && chan_k == 3'd7)) begin
        fail($sformatf("frame_done[%0d] without a last beat", other));
      end
      since_done[other] = frame_done[other] ? 0 : since_done[other] + 1;
      if (lane_rst[other]) begin
        since_done[other] = 1000;
      end
      if (lane_alive[other] != (since_done[other] < 68)) begin
        fail($sformatf("lane_alive[%0d] %0d, %0d cycles after a frame", other, lane_alive[other], since_done[other]));
      end
    end
    if (!chan_valid) begin
      return;
    end
    beats++;
    lane = int'(chan_lane);
    if (lane >= LANES) begin
      fail($sformatf("lane %0d", lane));
      return;
    end
    if (expect_frame[lane] >= frames_of(lane, expect_segment[lane])) begin
      fail($sformatf("lane %0d extra frame %0d", lane, expect_frame[lane]));
      return;
    end
    if (int'(chan_k) != expect_k[lane]) begin
      fail($sformatf("lane %0d k %0d, expected %0d", lane, chan_k, expect_k[lane]));
    end
    if (int'(chan_frame) != expect_frame[lane] % 128) begin
      fail($sformatf("lane %0d frame %0d, expected %0d", lane, chan_frame, expect_frame[lane] % 128));
    end
    base = (2 * lane + expect_segment[lane]) * MAX_WORDS;
    index = base + 16 * expect_frame[lane] + int'(chan_k);
    want_lo = model_bins[index];
    want_hi = model_bins[index + 8];
    if (chan_lo !== want_lo || chan_hi !== want_hi) begin
      fail($sformatf("lane %0d segment %0d frame %0d k %0d: lo %04x hi %04x, model %04x %04x",
                     lane, expect_segment[lane], expect_frame[lane], chan_k, chan_lo, chan_hi, want_lo, want_hi));
    end
    if (chan_k == 3'd7) begin
      if (!frame_done[lane]) begin
        fail($sformatf("lane %0d no frame_done", lane));
      end
      if (int'(write_index[lane]) != (expect_frame[lane] + 1) % 128) begin
        fail($sformatf("lane %0d write_index %0d after frame %0d", lane, write_index[lane], expect_frame[lane]));
      end
      if (!lane_alive[lane]) begin
        fail($sformatf("lane %0d not alive after a frame", lane));
      end
      matched[lane][expect_segment[lane]]++;
      expect_frame[lane]++;
      expect_k[lane] = 0;
    end else begin
      if (int'(write_index[lane]) != expect_frame[lane] % 128) begin
        fail($sformatf("lane %0d write_index %0d during frame %0d", lane, write_index[lane], expect_frame[lane]));
      end
      expect_k[lane]++;
    end
  endtask

  task automatic drive_inputs();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_valid[lane] = 1'b0;
      lane_rst[lane] = 1'b0;
      if (reset_left[lane] > 0) begin
        lane_rst[lane] = 1'b1;
        reset_left[lane]--;
        if (write_index[lane] != 7'd0 && reset_left[lane] < RESET_CYCLES - 1) begin
          fail($sformatf("lane %0d write_index not cleared by its reset", lane));
        end
        continue;
      end
      if (lane_finished[lane]) begin
        continue;
      end
      if (send_index[lane] >= samples_of(lane, send_segment[lane])) begin
        if (send_segment[lane] == 0 && samples_of(lane, 1) > 0) begin
          if (reset_wait[lane] > 0) begin
            reset_wait[lane]--;
          end else begin
            // reset in mid-stream: frames in flight are cut, the next segment starts at frame 0
            send_segment[lane] = 1;
            send_index[lane] = 0;
            reset_left[lane] = RESET_CYCLES - 1;
            lane_rst[lane] = 1'b1;
            expect_segment[lane] = 1;
            expect_frame[lane] = 0;
            expect_k[lane] = 0;
          end
        end else begin
          lane_finished[lane] = 1'b1;
        end
        continue;
      end
      phase[lane] += rate_num[lane];
      if (phase[lane] >= rate_den[lane]) begin
        phase[lane] -= rate_den[lane];
        due[lane]++;
      end
      if (due[lane] > 0 && ($urandom % 4 != 0 || due[lane] > 1)) begin
        due[lane]--;
        lane_valid[lane] = 1'b1;
        lane_sample[lane] = adc[(2 * lane + send_segment[lane]) * MAX_SAMPLES + send_index[lane]];
        send_index[lane]++;
      end
    end
  endtask

  initial begin
    string stem;
    bit all_done;
    int drain;
    $readmemh($sformatf("tests/cases/chan_unit_t%0d_plan.hex", TAPS), plan);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int segment = 0; segment < 2; segment++) begin
        if (samples_of(lane, segment) == 0) begin
          continue;
        end
        stem = $sformatf("tests/cases/chan_unit_t%0d_l%0d_s%0d", TAPS, lane, segment);
        $readmemh({stem, "_adc.hex"}, adc, (2 * lane + segment) * MAX_SAMPLES,
                  (2 * lane + segment) * MAX_SAMPLES + samples_of(lane, segment) - 1);
        $readmemh({stem, "_bins.hex"}, model_bins, (2 * lane + segment) * MAX_WORDS,
                  (2 * lane + segment) * MAX_WORDS + 16 * frames_of(lane, segment) - 1);
      end
      phase[lane] = 7 * lane;
      if ($test$plusargs("fast")) begin
        // every lane 3% fast: the frame slots are then fully booked
        rate_num[lane] = 103;
        rate_den[lane] = 425;
      end
      reset_wait[lane] = $urandom % 40;
    end

    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    drain = 0;
    while (drain < DRAIN && cycle < WATCHDOG) begin
      @(negedge clk);
      cycle++;
      check_outputs();
      drive_inputs();
      all_done = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        all_done &= lane_finished[lane];
      end
      if (all_done) begin
        drain++;
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      if (samples_of(lane, 1) > 0) begin
        if (matched[lane][0] < frames_of(lane, 0) - CUT_FRAMES) begin
          fail($sformatf("lane %0d: %0d of %0d frames before its reset", lane, matched[lane][0], frames_of(lane, 0)));
        end
        if (matched[lane][1] != frames_of(lane, 1)) begin
          fail($sformatf("lane %0d: %0d of %0d frames after its reset", lane, matched[lane][1], frames_of(lane, 1)));
        end
      end else if (matched[lane][0] != frames_of(lane, 0)) begin
        fail($sformatf("lane %0d: %0d of %0d frames", lane, matched[lane][0], frames_of(lane, 0)));
      end
      if (lane_alive[lane]) begin
        fail($sformatf("lane %0d still alive with no frames", lane));
      end
      $display("lane %0d: frames %0d + %0d matched of %0d + %0d", lane, matched[lane][0], matched[lane][1],
               frames_of(lane, 0), frames_of(lane, 1));
    end
    if (cycle >= WATCHDOG) begin
      fail("watchdog");
    end

    $display("TAPS %0d, lanes at %0d/%0d, %0d/%0d, %0d/%0d of the core clock: %0d beats compared, %0d errors in %0d cycles",
             TAPS, rate_num[0], rate_den[0], rate_num[1], rate_den[1], rate_num[2], rate_den[2], beats, errors, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "channelizer unit test failed");
    end
  end

endmodule
