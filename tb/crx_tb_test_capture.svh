  // rst_n in test_mode during a record, then capture enabled in test_mode. In test_mode every reset
  // follows rst_n, so a pulse of rst_n resets each flop as in the functional mode, while the root
  // clock gates close. The framer's output register holds a word during a record, and the pulse
  // must empty it. Capture is then enabled in test_mode, where the start state does not hold the
  // datapath in reset, so nothing but that pulse has cleared the register. Back in the functional
  // mode, with capture still on, the packets must be replayed as after any reset. Only the first SPI
  // frame after the pulse is decoded in test_mode, because spi_cs_n no longer resets the shift
  // logic, so the write of CONTROL is the only frame there.
  task automatic run_test_mode_capture();
    watchdog_extra_ns += 400000.0;
    abort_lanes = 3'b000;
    bring_up("alias", 64);
    play_all();

    // well inside a record, so that the framer's output register is full
    while (!(rx_state == 2 && rx_received >= 8 && rx_count - rx_received >= 16)) @(posedge core_clk);
    note($sformatf("rst_n in test_mode in a record of bin %0d, %0d of %0d samples received",
                   rx_header0[15:10], rx_received, rx_count));
    xcheck = 1'b0;
    u_spi.idle_check = 1'b0;
    rx_flush = 1'b1;
    test_mode = 1'b1;
    #(20.0 * period_ns);
    in_reset = 1'b1;
    rst_n = 1'b0;
    #(200.0);
    rst_n = 1'b1;
    in_reset = 1'b0;
    reg_reset_model();
    slots_clear();
    for (int lane = 0; lane < 3; lane++) begin
      align_valid[lane] = 1'b0;
    end

    // the first SPI clock at least 50 ns after rst_n rises
    #(100.0);
    control(1'b1);
    epoch_start(3'b111);
    #(2000.0);
    test_mode = 1'b0;
    u_spi.idle_check = 1'b1;
    #(2000.0);
    xcheck_after(0.0);
    expect_status(1'b1, "after capture was enabled in test_mode");
    reg_write(REG_PATTERN_LO, case_pattern[15:0]);
    reg_write(REG_PATTERN_HI, {8'h0, case_pattern[23:16]});
    reg_write(REG_REPLAY_LENGTH, 16'd64);
    rx_flush = 1'b0;

    // the same packets again, with the records of the first round left out
    clear_run_counts();
    for (int p = 0; p < packets; p++) begin
      pkt_replays[p] = 0;
      pkt_done[p] = 0;
      pkt_aborts[p] = 0;
    end
    expect_from_flags();
    play_all();
    wait_quiet(200000.0);
    check_outcomes(1'b1);
    check_slots_idle();
    check_counters();
    note($sformatf("after rst_n and capture on in test_mode: %0d replays, %0d records", replays_started, records));
  endtask
