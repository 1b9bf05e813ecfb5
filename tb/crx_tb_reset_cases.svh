  // test_mode entered and left with rst_n high
  task automatic run_test_mode();
    watchdog_ns = 200000.0;
    chip_reset();
    rx_flush = 1'b1;
    xcheck_after(100.0);

    // every register away from its reset value, capture on
    configure(24'h5A3C96, 13, 11, 2, 300);
    write_mask(48'h1E2D_3C4B_5A69);
    reg_write(REG_MASK_COUNT, 16'h789A);
    reg_write(REG_DETECT_COUNT, 16'h1234);
    reg_write(REG_MERGE_COUNT, 16'h2345);
    reg_write(REG_DROP_FULL_COUNT, 16'h3456);
    reg_write(REG_DROP_OLD_COUNT, 16'h4567);
    reg_write(REG_REPLAY_COUNT, 16'h5678);
    reg_write(REG_ABORT_COUNT, 16'h6789);
    control(1'b1);
    #(3000.0);
    expect_status(1'b1, "before test_mode");

    // in test_mode every reset is the raw rst_n, which stays high, so nothing may be reset
    xcheck = 1'b0;
    test_mode = 1'b1;
    #(200.0 * period_ns);
    test_mode = 1'b0;
    #(20.0 * period_ns);
    for (int a = 0; a <= REG_LAST; a++) begin
      if (a != REG_STATUS) begin
        reg_check(7'(a), "after test_mode with rst_n high");
      end
    end
    expect_status(1'b1, "after test_mode with rst_n high");
    run_test_mode_capture();
  endtask

  // lane 2 cleared late, behind lanes 0 and 1 held in reset
  localparam int CLEAR_TRIALS = 34;
  localparam real CLEAR_STEP_NS = 9.7;

  function automatic int counter_total(input logic [15:0] values [5]);
    int total;
    total = 0;
    for (int n = 0; n < 5; n++) begin
      total += int'(values[n]);
    end
    return total;
  endfunction

  task automatic read_detections(output int total);
    logic [15:0] values [5];
    for (int n = 0; n < 4; n++) begin
      reg_read(7'(REG_DETECT_COUNT + n), values[n]);
    end
    reg_read(REG_MASK_COUNT, values[4]);
    total = counter_total(values);
  endtask

  // Every lane is silent, so every bin decides 0 and, with an all-ones pattern of 8 and a threshold
  // of 8, every bin raises an edge detection once its histories hold 8 decisions. The two pipes take
  // the same beats and clear the same words in the same free cycles, so each detection of pipe 0 has
  // a twin in pipe 1 and the five counters together grow by an even number. Lanes are cleared lowest
  // first, so lane 2 waits for lanes 0 and 1 and its clear ends while its beats run. The start moves
  // by a fraction of a frame from trial to trial, so that the clear ends in every beat of a frame.
  // Bins 35 and 43 are masked as a pair of twins, and bin 6 without its twin, bin 14.
  task automatic run_lane_clear();
    int total;
    int previous;
    int odd;
    logic [15:0] data;
    watchdog_ns = 2500000.0;
    chip_reset();
    rx_flush = 1'b1;
    xcheck_after(100.0);
    configure(24'h0000FF, 8, 8, 4, 16);
    zero_counters();
    write_mask(48'h0808_0000_0040);
    control(1'b1);
    #(3000.0);
    expect_status(1'b1, "before the lane clears");
    previous = 0;
    odd = 0;
    for (int trial = 0; trial < CLEAR_TRIALS; trial++) begin
      while (u_adc2.edges % 8 != 0) @(posedge adc_clk2);
      #(CLEAR_STEP_NS * trial);
      control(1'b1, 1'b0, 3'b111);
      control(1'b1, 1'b0, 3'b011);
      control(1'b1, 1'b0, 3'b000);

      // lane 2's first detections come about 31 frames after its clear
      #(7000.0);
      control(1'b1, 1'b0, 3'b111);
      #(1000.0);
      read_detections(total);
      if ((total - previous) % 2 != 0) begin
        odd++;
        fail($sformatf("trial %0d: %0d detections, pipes 0 and 1 differ on the same silent beats", trial,
                       total - previous));
      end else if (verbose) begin
        note($sformatf("trial %0d: %0d detections", trial, total - previous));
      end
      if (total - previous < 32) begin
        fail($sformatf("trial %0d: only %0d detections, lane 2 was not detecting when it was stopped", trial,
                       total - previous));
      end
      previous = total;
      control(1'b1);
    end
    note($sformatf("%0d detections in %0d trials, %0d trials odd", previous, CLEAR_TRIALS, odd));
    reg_read(REG_MASK_COUNT, data);
    if (data == 16'h0) begin
      fail("MASK_COUNT stayed 0 with bins 6, 35 and 43 masked");
    end
    note($sformatf("MASK_COUNT %0d", data));
  endtask
