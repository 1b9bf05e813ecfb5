  // lane 0 stopped inside a record of slot 0, then for a long time
  localparam int STOP_LENGTHS_REPLAY = 256;
  localparam real RECORD_STOP_NS = 680.0;
  localparam int LONG_STOP_READS = 5;

  // A record from lane 0 has just left its header on the port, in the given slot or, for -1, in any.
  // It is neither the first nor the last of its replay, and no other slot replays lane 0, so the
  // record after it is the slot's next take.
  function automatic bit lane0_record_started(input int slot);
    int current;
    current = int'(rx_header0[9:8]);
    if (rx_state != 2 || rx_received != 0 || rx_count != 64) return 1'b0;
    if (slot >= 0 && current != slot || rx_header0[15:10] >= 6'd16) return 1'b0;
    if (rx_header0[0] || rx_header1[1] || rx_header1[0]) return 1'b0;
    if (!s_active[current] || s_bin[current] != int'(rx_header0[15:10])) return 1'b0;
    for (int s = 0; s < 4; s++) begin
      if (s != current && s_active[s] && s_bin[s] / 16 == 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_lane0_record(input int slot, input real limit_ns, input string what, output bit found);
    real deadline;
    deadline = $realtime + limit_ns;
    while (!lane0_record_started(slot) && $realtime < deadline) @(posedge core_clk);
    found = lane0_record_started(slot);
    if (!found) begin
      fail($sformatf("%s: no record of a lane 0 replay alone started within %0.0f us", what,
                     limit_ns / 1000.0));
    end
  endtask

  // The header has just arrived, and the framer issues the record's last read when eight words are
  // left, about 220 cycles later. From the arrival of a window's last sample to its frame_done the
  // specification allows 26 to 69 cycles, so a pause of P cycles leaves 34 + P +- 43 cycles between
  // two frames of lane 0, and the lane is alive again at most 108 + P cycles from now. A pause of
  // 680 ns (92 cycles) stops the lane for at least 15 cycles and lets it run again about 20 cycles
  // before slot 0 can be taken. The abort must stay pending, and the next record of slot 0 must be
  // an aborted header.
  task automatic record_stop();
    bit found;
    int packet;
    int serial;
    string what;
    what = "adc_clk0 paused inside a record of slot 0";
    wait_lane0_record(0, 200000.0, what, found);
    if (!found) return;
    packet = s_packet[0];
    serial = s_serial[0];
    event_begin(3'b001, EVENT_STOP, what);
    event_effect(3'b001, EVENT_STOP);
    adc_hold(3'b001, RECORD_STOP_NS);
    event_release(3'b001, 1'b0);
    event_end(3'b001, EVENT_STOP, what);
    #(9000.0);
    if (s_active[0] && s_serial[0] == serial) begin
      fail($sformatf("%s: slot 0 still replays, %0d samples sent", what, s_sent[0]));
    end else if (packet >= 0 && pkt_aborts[packet] != 1) begin
      fail($sformatf("%s: the replay of packet %0d ended without an aborted record", what, packet));
    end
  endtask

  // While lane 0 delivers no frame, STATUS[2] must read 0 in every cycle, so it is read several times
  // at different phases of the core clock. The replay in flight ends with one aborted record.
  task automatic long_stop();
    bit found;
    string what;
    what = "adc_clk0 stopped through the STATUS reads";
    wait_lane0_record(-1, 100000.0, what, found);
    if (!found) return;
    event_begin(3'b001, EVENT_STOP, what);
    u_adc0.running = 1'b0;
    event_effect(3'b001, EVENT_STOP);
    #(1000.0);
    for (int n = 0; n < LONG_STOP_READS; n++) begin
      reg_expect(REG_STATUS, 16'h0019, 16'h001F, $sformatf("read %0d with adc_clk0 stopped", n));
      #(100.0 + 23.1 * n);
    end
    #(1000.0);
    u_adc0.running = 1'b1;
    event_release(3'b001, 1'b0);
    event_end(3'b001, EVENT_STOP, what);
    #(3000.0);
    expect_status(1'b1, "after the long stop of lane 0");
  endtask

  task automatic run_stop_lengths();
    watchdog_ns = 400000.0;
    abort_lanes = 3'b000;
    // twin_lanes leaves a changed copy of this case loaded
    load_case("tune");
    bring_up("tune", STOP_LENGTHS_REPLAY);
    play_all();
    record_stop();
    long_stop();
    wait_quiet(200000.0);
    check_outcomes(1'b1);
    check_slots_idle();
    check_counters();
    expect_status(1'b1, "after the stops of lane 0");
  endtask
