  // ADC clocks paused in mid-replay
  localparam int PAUSE_SHORT_TRIALS = 40;
  localparam real PAUSE_SHORT_NS = 120.0;
  localparam real PAUSE_SHORT_STEP_NS = 0.75;
  localparam int PAUSE_STOPS = 4;
  localparam real PAUSE_STOP_NS = 400.0;

  function automatic bit lane_in_flight(input int lane);
    for (int s = 0; s < 4; s++) begin
      if (s_active[s] && s_bin[s] / 16 == lane && s_sent[s] > 0) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Each clock ends its cycle and then stays low for the pause, so the lane's samples come exactly
  // pause_ns late.
  task automatic adc_hold(input logic [2:0] lanes, input real pause_ns);
    fork
      if (lanes[0]) begin
        @(posedge adc_clk0);
        u_adc0.running = 1'b0;
        #(real'(u_adc0.period_ps - u_adc0.HOLD_PS) / 1000.0 + pause_ns);
        u_adc0.running = 1'b1;
      end
      if (lanes[1]) begin
        @(posedge adc_clk1);
        u_adc1.running = 1'b0;
        #(real'(u_adc1.period_ps - u_adc1.HOLD_PS) / 1000.0 + pause_ns);
        u_adc1.running = 1'b1;
      end
      if (lanes[2]) begin
        @(posedge adc_clk2);
        u_adc2.running = 1'b0;
        #(real'(u_adc2.period_ps - u_adc2.HOLD_PS) / 1000.0 + pause_ns);
        u_adc2.running = 1'b1;
      end
    join
  endtask

  // Frames leave the channelizer on an 11-cycle slot grid, so a lane's frames are 33 or 44 cycles
  // apart, and a pause of 120 to 150 ns (16 to 20.4 cycles) of lane 0 alone stretches the gap
  // between two of its frames to at most 66 cycles, short of the 68 that stop a lane. A pause of
  // 170 ns in a gap of 44 cycles makes one of 77 and stops the lane. No replay may abort and nothing may be dropped. The grid moves each frame by up to 11
  // cycles, so the pause and its start are swept.
  real pause_drift_ns = 0.0;

  task automatic pause_short();
    real deadline;
    real pause_ns;
    for (int trial = 0; trial < PAUSE_SHORT_TRIALS; trial++) begin
      deadline = $realtime + 60000.0;
      while (!lane_in_flight(0) && $realtime < deadline) @(posedge core_clk);
      if (!lane_in_flight(0)) begin
        fail($sformatf("short pause %0d: no lane 0 replay in flight within 60 us", trial));
        return;
      end
      pause_ns = PAUSE_SHORT_NS + PAUSE_SHORT_STEP_NS * trial;
      adc_hold(3'b001, pause_ns);
      pause_drift_ns += pause_ns;
      if (verbose) note($sformatf("short pause %0d: adc_clk0 held %0.1f ns", trial, pause_ns));
      #(900.0 + 17.3 * (trial % 7));
    end
    note($sformatf("%0d short pauses of adc_clk0 with a lane 0 replay in flight", PAUSE_SHORT_TRIALS));
  endtask

  // a record of 64 samples has just started, and no replay can take its last record before the stop
  function automatic bit stop_ready();
    int current;
    if (!(s_active[0] && s_active[3] && s_sent[0] > 0 && s_sent[3] > 0)) return 1'b0;
    if (rx_state != 2 || rx_count != 64 || rx_header1[1] || rx_received > 2) return 1'b0;
    current = rx_header0[9:8];
    for (int s = 0; s < 4; s++) begin
      if (s_active[s] && replay_length - s_sent[s] - (s == current ? 64 : 0) <= 64) return 1'b0;
    end
    return 1'b1;
  endfunction

  // A pause of 400 ns leaves no frame for about 77 to 99 cycles, so every lane stops for a few cycles
  // while the framer still sends the record in progress. The abort stays pending after the lane runs
  // again, and each replay in flight, slots 0 and 3 among them, must end with an aborted record. The
  // first pause holds lanes 1 and 2 longer, by the short pauses of lane 0, so that a packet on the
  // edge of lanes 0 and 1 later reaches both lanes together.
  task automatic pause_stop(input int number);
    real deadline;
    string what;
    what = $sformatf("ADC clock pause %0d", number);
    deadline = $realtime + 60000.0;
    while (!stop_ready() && $realtime < deadline) @(posedge core_clk);
    if (!stop_ready()) begin
      fail($sformatf("%s: slots 0 and 3 were not replaying in mid-record within 60 us", what));
      return;
    end
    event_begin(3'b111, EVENT_STOP, what);
    event_effect(3'b111, EVENT_STOP);
    fork
      adc_hold(3'b001, PAUSE_STOP_NS);
      adc_hold(3'b110, PAUSE_STOP_NS + pause_drift_ns);
    join
    pause_drift_ns = 0.0;
    event_release(3'b111, 1'b0);
    event_end(3'b111, EVENT_STOP, what);
    #(9000.0);
  endtask

  task automatic run_adc_pause();
    watchdog_ns = 700000.0;
    abort_lanes = 3'b000;
    bring_up("work", 256);
    play_all();

    // lane 0 never stops
    pause_short();
    reg_expect(REG_ABORT_COUNT, 16'd0, 16'hFFFF, "after the short pauses");
    reg_expect(REG_DROP_OLD_COUNT, 16'd0, 16'hFFFF, "after the short pauses");
    expect_status(1'b1, "after the short pauses");

    // every lane stops for less than a record
    for (int n = 0; n < PAUSE_STOPS; n++) begin
      pause_stop(n);
    end
    wait_quiet(400000.0);
    check_outcomes(1'b1);
    check_slots_idle();
    check_counters();
    expect_status(1'b1, "after the pauses");
    if (replays_aborted < 2 * PAUSE_STOPS) begin
      fail($sformatf("%0d aborted replays after %0d stops with slots 0 and 3 in flight", replays_aborted,
                     PAUSE_STOPS));
    end
  endtask
