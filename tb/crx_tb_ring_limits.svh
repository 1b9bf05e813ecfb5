  // Each trial starts capture at a fixed phase against host_clk_out and plays the limits case: lane
  // 2's first packet takes entry 0 and slot 0, lane 0's three packets take slots 1 to 3, and lane 1's
  // packet, a frame younger, waits. A pause of adc_clk2 then aborts slot 0, which goes to lane 1's
  // packet. Its first record waits for the three older first records of lane 0 and is taken as its
  // sync start turns 127 frames old. Lane 2's second packet opens the freed entry 0 and waits in a
  // full table until it ages out, and a lane 0 reset then frees slots 1 to 3 one aborted record at a
  // time.
  localparam int LIMITS_TRIALS = 4;
  localparam real LIMITS_LANE0_NS = 500.0;
  localparam real LIMITS_LANE1_NS = 1550.0;
  localparam real LIMITS_PAUSE_NS = 36000.0;
  localparam real LIMITS_STOP_NS = 400.0;
  // Found on this design, not given by the specification: the trials move the lane reset by one
  // cycle each, across the cycle in which the framer takes a record of lane 0, so that the first
  // aborted record comes either ahead of that record (late packet replayed) or after it, about 76
  // cycles after the frame that takes entry 0 past 118 frames (late packet dropped).
  localparam real LIMITS_RESET_NS = 51037.0;

  // The age trials play the same case with lane 1's packet three frames later, so that its first
  // record stays clear of the read guard, and with adc_clk2 paused for 1000 ns, which puts the frame
  // that takes entry 0 past 118 frames among the framer's takes of the aborted records. While the
  // framer issues records back to back, the first aborted record can only be taken where a record
  // ends, so the trials move that end against the frame by the phase of the start against
  // host_clk_out instead. Found on this design: the first slot frees 5 and 4 cycles before that
  // frame at phases 0 and 3, and 1 and 2 cycles after it at phases 2 and 1.
  localparam real AGE_LANE1_NS = 2300.0;
  localparam real AGE_STOP_NS = 1000.0;
  localparam real AGE_RESET_NS = 51537.0;
  localparam int AGE_PHASES [LIMITS_TRIALS] = '{0, 3, 2, 1};

  bit limits_watch = 1'b0;
  int limits_lag_limit = 0;

  // first records of slot 0 whose lag is exactly 127 frames
  always @(records) begin
    if (limits_watch && rx_header0[15:10] < 6'd48 && rx_header0[9:8] == 2'd0 && rx_header0[0] && !rx_header1[0]
        && modulo(int'(rx_header1[8:2]) - int'(rx_header1[15:9]), 128) == 127) begin
      limits_lag_limit++;
    end
  end

  task automatic limits_play(input int lane);
    play_round[lane]++;
    for (int p = 0; p < packets; p++) begin
      if (pkt_lanes[p][lane]) pkt_round[p] = play_round[lane];
    end
    case (lane)
      0: u_adc0.play();
      1: u_adc1.play();
      default: u_adc2.play();
    endcase
  endtask

  // The ADC clocks restart at their time-zero phases and capture starts a fixed time after a rising
  // edge of host_clk_out, so the frames of the datapath stand phase core_clk cycles later against the
  // port's word grid than in trial 0.
  task automatic limits_start(input int phase);
    u_adc0.held = 1'b1;
    u_adc1.held = 1'b1;
    u_adc2.held = 1'b1;
    #(100.0);
    @(posedge host_clk_out);
    @(negedge core_clk);
    repeat (phase) @(negedge core_clk);
    fork
      begin #(0.001 + u_adc0.start_ps / 1000.0); u_adc0.held = 1'b0; end
      begin #(0.001 + u_adc1.start_ps / 1000.0); u_adc1.held = 1'b0; end
      begin #(0.001 + u_adc2.start_ps / 1000.0); u_adc2.held = 1'b0; end
    join_none
    #(1000.0);
    control(1'b1);
    epoch_start(3'b111);
    #(1000.0);
  endtask

  task automatic limits_trial(input int phase, input int shift, input int late_packet, output bit late_replayed,
                              input real lane1_ns = LIMITS_LANE1_NS, input real stop_ns = LIMITS_STOP_NS,
                              input real reset_ns = LIMITS_RESET_NS);
    string outcome = "dropped";
    abort_lanes = 3'b101;
    slots_clear();
    for (int p = 0; p < packets; p++) begin
      pkt_replays[p] = 0;
      pkt_aborts[p] = 0;
      pkt_done[p] = 0;
    end
    limits_start(phase);
    limits_watch = 1'b1;
    fork
      limits_play(2);
      begin #(LIMITS_LANE0_NS); limits_play(0); end
      begin #(lane1_ns); limits_play(1); end
      begin
        #(LIMITS_PAUSE_NS);
        u_adc2.running = 1'b0;
        #(stop_ns);
        u_adc2.running = 1'b1;
      end
      begin
        #(reset_ns + shift * period_ns);
        control(1'b1, 1'b0, 3'b001);
        control(1'b1, 1'b0, 3'b000);
      end
    join
    #(2000.0);
    limits_watch = 1'b0;
    late_replayed = pkt_replays[late_packet] > 0;
    if (late_replayed) outcome = "replayed";
    note($sformatf("limits trial, phase %0d, lane 1 at %0.0f ns, pause %0.0f ns, lane reset %0d cycles from %0.0f ns: late packet %s",
                   phase, lane1_ns, stop_ns, shift, reset_ns, outcome));
    abort_lanes = 3'b111;
    capture_off();
  endtask

  task automatic run_ring_limits();
    logic [15:0] opened;
    logic [15:0] replayed;
    logic [15:0] dropped;
    bit late [LIMITS_TRIALS];
    bit age_late [LIMITS_TRIALS];
    int late_packet;
    int first_dropped;
    watchdog_extra_ns = 800000.0;
    load_case("limits");
    late_packet = 0;
    for (int p = 0; p < packets; p++) begin
      if (pkt_lanes[p] == 4 && (pkt_lanes[late_packet] != 4 || pkt_sync_start[p] > pkt_sync_start[late_packet])) begin
        late_packet = p;
      end
    end
    chip_reset();
    rx_flush = 1'b0;
    xcheck_after(100.0);
    configure(case_pattern, case_length, case_threshold, 4, 1024);
    zero_counters();
    clear_run_counts();
    limits_lag_limit = 0;

    // the read guard is met at phases 0 and 3, and the lane reset moves by one cycle a trial
    for (int trial = 0; trial < LIMITS_TRIALS; trial++) begin
      limits_trial(3 * (trial % 2), trial - 2, late_packet, late[trial]);
    end
    for (int trial = 0; trial < LIMITS_TRIALS; trial++) begin
      limits_trial(AGE_PHASES[trial], 0, late_packet, age_late[trial], AGE_LANE1_NS, AGE_STOP_NS, AGE_RESET_NS);
    end
    check_slots_idle();
    check_counters();

    // an entry is either replayed or dropped at the age limit, and no detection of this case is removed
    reg_read(REG_DETECT_COUNT, opened);
    reg_read(REG_REPLAY_COUNT, replayed);
    reg_read(REG_DROP_OLD_COUNT, dropped);
    note($sformatf("limits: %0d entries opened, %0d replayed, %0d dropped", opened, replayed, dropped));
    if (int'(replayed) + int'(dropped) > int'(opened)) begin
      fail($sformatf("%0d entries opened, but %0d replays and %0d entries dropped at the age limit",
                     opened, replayed, dropped));
    end
    if (limits_lag_limit == 0) begin
      fail("no first record of slot 0 was taken as its sync start turned 127 frames old");
    end

    // The late packet is granted while the first aborted record goes ahead of lane 0's record and
    // dropped once it comes after it.
    first_dropped = LIMITS_TRIALS;
    for (int trial = LIMITS_TRIALS - 1; trial >= 0; trial--) begin
      if (!late[trial]) first_dropped = trial;
    end
    for (int trial = first_dropped; trial < LIMITS_TRIALS; trial++) begin
      if (late[trial]) begin
        fail($sformatf("the late packet was replayed in trial %0d, after it was dropped in trial %0d", trial,
                       first_dropped));
      end
    end
    if (first_dropped == LIMITS_TRIALS) begin
      fail("the late packet was replayed in every trial, so no trial freed a slot after lane 0's record");
    end else if (first_dropped == 0 || first_dropped == LIMITS_TRIALS - 1) begin
      fail($sformatf("the late packet was first dropped in trial %0d, so the lane reset missed lane 0's record",
                     first_dropped));
    end

    // a slot that frees before the frame that takes the late packet past 118 frames grants it, and one
    // that frees in the cycle after that frame, or later, finds it dropped
    for (int trial = 0; trial < LIMITS_TRIALS; trial++) begin
      if (age_late[trial] != (trial < 2)) begin
        string outcome = age_late[trial] ? "replayed" : "dropped";
        string free_at = trial < 2 ? "before" : "after";
        fail($sformatf("age trial %0d (phase %0d): the late packet was %s, though the first slot frees %s the frame that takes it past 118 frames",
                       trial, AGE_PHASES[trial], outcome, free_at));
      end
    end
  endtask
