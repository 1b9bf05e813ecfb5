  // lanes 1 and 2 on one ADC clock and one data stream
  localparam int TWIN_SAMPLES = 1300;
  localparam int TWIN_REPLAY = 64;

  bit twin_watch = 1'b0;
  logic [15:0] twin_sample [2][16][128];
  bit twin_seen [2][16][128];

  // replayed samples of lanes 1 and 2 by bin and ring index
  always @(records) begin
    int lane;
    int k;
    int start;
    if (twin_watch && !rx_header1[0] && rx_header0[15:10] < 6'd48) begin
      lane = int'(rx_header0[15:10]) / 16;
      k = int'(rx_header0[15:10]) % 16;
      start = int'(rx_header1[15:9]);
      if (lane > 0) begin
        for (int n = 0; n < rx_count; n++) begin
          twin_sample[lane - 1][k][(start + n) % 128] = rx_samples[n];
          twin_seen[lane - 1][k][(start + n) % 128] = 1'b1;
        end
      end
    end
  end

  task automatic twin_clear();
    for (int lane = 0; lane < 2; lane++) begin
      for (int k = 0; k < 16; k++) begin
        for (int index = 0; index < 128; index++) begin
          twin_seen[lane][k][index] = 1'b0;
        end
      end
    end
  endtask

  // the same bin and ring index must hold the same sample in both lanes
  task automatic twin_compare(input string what);
    int pairs;
    int mismatches;
    pairs = 0;
    mismatches = 0;
    for (int k = 0; k < 16; k++) begin
      for (int index = 0; index < 128; index++) begin
        if (!twin_seen[0][k][index] && !twin_seen[1][k][index]) continue;
        if (twin_seen[0][k][index] != twin_seen[1][k][index]) begin
          mismatches++;
          if (mismatches <= 2) begin
            fail($sformatf("%s: bin k = %0d ring index %0d replayed in lane %0d only", what, k, index,
                           twin_seen[0][k][index] ? 1 : 2));
          end
        end else if (twin_sample[0][k][index] !== twin_sample[1][k][index]) begin
          mismatches++;
          if (mismatches <= 2) begin
            fail($sformatf("%s: bin k = %0d ring index %0d replayed %h in lane 1 and %h in lane 2", what, k,
                           index, twin_sample[0][k][index], twin_sample[1][k][index]));
          end
        end else begin
          pairs++;
        end
      end
    end
    if (mismatches > 2) begin
      fail($sformatf("%s: %0d samples of lanes 1 and 2 differ", what, mismatches));
    end
    if (pairs < TWIN_REPLAY) begin
      fail($sformatf("%s: only %0d samples agree in lanes 1 and 2", what, pairs));
    end
    note($sformatf("%s: %0d samples equal in lanes 1 and 2, %0d differ", what, pairs, mismatches));
    twin_clear();
  endtask

  task automatic twin_round(input string what);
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
    twin_compare(what);
  endtask

  // Lane 2 gets the samples, bin model and packets of lane 1, and both ADC clocks are stopped
  // and started in one step so that their edges coincide. Frames count from the first sample
  // after a reset, so lanes reset together must replay the same samples at the same ring index.
  task automatic run_twin_lanes();
    int centre;
    watchdog_ns = 800000.0;
    u_adc1.running = 1'b0;
    u_adc2.running = 1'b0;
    #(100.0);
    u_adc1.running = 1'b1;
    u_adc2.running = 1'b1;

    // the lane 0 packet and the lane 1 packet of the tune case, the second copied to lane 2
    load_case("tune");
    pkt_bins[1] = pkt_bins[4];
    pkt_sync_start[1] = pkt_sync_start[4];
    pkt_sync_end[1] = pkt_sync_end[4];
    pkt_flags[1] = pkt_flags[4];
    pkt_lanes[1] = 3'b010;
    pkt_bins[2] = pkt_bins[4] << 16;
    pkt_sync_start[2] = pkt_sync_start[4];
    pkt_sync_end[2] = pkt_sync_end[4];
    centre = pkt_flags[4][13:8] + 16;
    pkt_flags[2] = (pkt_flags[4] & ~32'h3F00) | (centre << 8);
    pkt_lanes[2] = 3'b100;
    packets = 3;
    if (pkt_bins[1][31:16] == 16'h0 || pkt_bins[1][15:0] != 16'h0 || pkt_bins[1][47:32] != 16'h0 ||
        pkt_sync_end[0] != pkt_sync_end[1] || pkt_sync_end[1] + 64 > TWIN_SAMPLES) begin
      fail("the tune case no longer has its lane 1 packet beside the first lane 0 packet");
    end
    case_samples = TWIN_SAMPLES;
    u_adc0.count = TWIN_SAMPLES;
    u_adc1.count = TWIN_SAMPLES;
    u_adc2.count = TWIN_SAMPLES;
    for (int n = 0; n < TWIN_SAMPLES; n++) begin
      u_adc2.samples[n] = u_adc1.samples[n];
    end
    for (int n = 0; n < 256 * bins_count; n++) begin
      bins2[n] = bins1[n];
    end
    twin_clear();
    twin_watch = 1'b1;

    // from the chip reset
    bring_up("tune", TWIN_REPLAY);
    twin_round("after the chip reset");

    // lane reset of lanes 1 and 2 together
    control(1'b1, 1'b0, 3'b110);
    #(1000.0);
    control(1'b1, 1'b0, 3'b000);
    epoch_start(3'b110);
    lane_live_valid[1] = 1'b0;
    lane_live_valid[2] = 1'b0;
    #(4000.0);
    twin_round("after a lane reset of lanes 1 and 2");

    // capture off and on again
    capture_off();
    control(1'b1);
    epoch_start(3'b111);
    for (int lane = 0; lane < 3; lane++) begin
      lane_live_valid[lane] = 1'b0;
    end
    #(4000.0);
    twin_round("after capture off and on");
    expect_status(1'b1, "after the twin rounds");
    if (unchecked_samples > 0) begin
      fail($sformatf("%0d replayed samples lay outside the model's frames", unchecked_samples));
    end
  endtask
