  // aborted records after a lane reset
  int reset_live_checks = 0;

  // A record taken while the lane is held in reset or before its window has refilled must carry
  // live index 0. Later ones count frames from the release, as the first record of a new replay.
  task automatic reset_live_check(input int slot, input int lane, input int live);
    int frames;
    int offset;
    frames = reset_held[lane] ? 0 : int'(rx_edges[lane] - epoch_edges[lane]) / 8;
    reset_live_checks++;
    if (frames < 2 * case_taps) begin
      if (live != 0) begin
        fail($sformatf("lane %0d aborted record of slot %0d carries live index %0d, taken before the lane's first frame after its reset (expected 0)",
                       lane, slot, live));
      end
      return;
    end
    offset = modulo(live - (frames - 2 * case_taps), 128);
    if (offset > 64) offset -= 128;
    if (live != 0 && (offset > LIVE_SLACK || offset < -LIVE_SLACK)) begin
      fail($sformatf("lane %0d aborted record of slot %0d carries live index %0d, %0d frames after the lane reset (expected about %0d)",
                     lane, slot, live, frames, frames - 2 * case_taps));
    end
  endtask

  // the write index of a lane, from its last record's live index and the ADC samples since
  function automatic int live_estimate(input int lane);
    return modulo(lane_last_live[lane] + (lane_index(lane) - lane_last_index[lane]) / 8, 128);
  endfunction

  // The SPI write takes about ten frames to reach the core, so it starts ten frames before the
  // write index reads the target.
  localparam int LIVE_TARGET = 39;
  localparam int LIVE_LEAD = 10;

  task automatic live_reset_case(input int lane);
    logic [2:0] lanes;
    real deadline;
    bit found;
    lanes = 3'(1 << lane);

    // the lane's replay after its first record
    deadline = $realtime + 120000.0;
    found = 1'b0;
    while (!found && $realtime < deadline) begin
      @(posedge core_clk);
      for (int s = 0; s < 4; s++) begin
        if (s_active[s] && s_bin[s] / 16 == lane && s_sent[s] > 0 && lane_live_valid[lane]) found = 1'b1;
      end
    end
    if (!found) begin
      fail($sformatf("lane %0d: no replay started, so its lane reset went untested", lane));
      return;
    end
    while (live_estimate(lane) != modulo(LIVE_TARGET - LIVE_LEAD, 128) && $realtime < deadline) begin
      @(posedge core_clk);
    end

    // lane reset held for a few hundred core cycles
    event_begin(lanes, EVENT_LANE, $sformatf("lane %0d reset", lane));
    reset_watch[lane] = 1'b1;
    reset_held[lane] = 1'b1;
    control(1'b1, 1'b0, lanes);
    note($sformatf("lane %0d reset with write index about %0d", lane, live_estimate(lane)));
    event_effect(lanes, EVENT_LANE);
    repeat (300) @(posedge core_clk);
    control(1'b1, 1'b0, 3'b000);
    event_release(lanes);
    reset_held[lane] = 1'b0;
    event_end(lanes, EVENT_LANE, $sformatf("lane %0d reset", lane));
    align_valid[lane] = 1'b0;
  endtask

  // one packet a lane, each replay cut by a lane reset as the write index reads LIVE_TARGET
  task automatic run_reset_live();
    int checks_before;
    watchdog_ns = 1500000.0;
    bring_up("live", 500);
    play_all();
    for (int lane = 0; lane < 3; lane++) begin
      checks_before = reset_live_checks;
      live_reset_case(lane);
      #(10000.0);
      if (reset_live_checks == checks_before) begin
        fail($sformatf("lane %0d reset sent no aborted record", lane));
      end
    end
    wait_quiet(200000.0);
    check_outcomes(1'b1);
    check_slots_idle();
    check_counters();
    note($sformatf("%0d aborted records checked after lane resets", reset_live_checks));
  endtask
