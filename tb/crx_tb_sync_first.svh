  // first detection of a lane after capture on (lane 0) and after a lane reset (lanes 1 and 2)
  int first_round = 0;
  int first_packet [3];
  int first_call [3];
  int first_late [3];
  int first_late_low [3];
  int first_late_high [3];
  int first_word_low [3];
  int first_word_high [3];
  int first_latency_low [3];
  int first_latency_high [3];
  int first_frame_high [3];
  bit first_seen [3][64];
  string first_late_list [3];

  // The sync word's first sample sits at lane sample FIRST_WORD + round, so the rounds move it over
  // a whole symbol from half a frame after frame 0's sample.
  localparam int FIRST_ROUNDS = 32;
  localparam int FIRST_WORD = 8 * crx_pkg::CRX_TAPS + 4;
  localparam int FIRST_COVER_LOW = 8 * crx_pkg::CRX_TAPS + 8;
  localparam int FIRST_COVER_HIGH = 8 * crx_pkg::CRX_TAPS + 18;

  // File samples from the call of the CONTROL write to the lane's sample 0, measured on this bench.
  // The write itself takes 24 SPI bits at 10 MHz, about 77 samples, and the synchronizers add the rest.
  localparam int FIRST_LATENCY [3] = '{82, 83, 83};

  // sync word against the lane's time base, from the first record's alignment
  task automatic first_record(input int lane, input int packet, input int start, input int first_sample,
                              input int offset);
    int lane_zero;
    int word;
    int latency;
    lane_zero = first_sample - 8 * start;
    word = pkt_sync_start[packet] - lane_zero;
    latency = lane_zero - first_call[lane];
    note($sformatf("round %0d lane %0d: sync word at lane sample %0d (aimed at %0d), first replayed frame %0d stands %0d samples from it, sample 0 came %0d samples after the write began",
                   first_round, lane, word, FIRST_WORD + first_round, start, offset, latency));
    if (start >= 64) begin
      fail($sformatf("round %0d lane %0d: first record at ring index %0d, so the lane's frames wrapped",
                     first_round, lane, start));
      return;
    end
    if (word < first_word_low[lane]) first_word_low[lane] = word;
    if (word > first_word_high[lane]) first_word_high[lane] = word;
    if (latency < first_latency_low[lane]) first_latency_low[lane] = latency;
    if (latency > first_latency_high[lane]) first_latency_high[lane] = latency;
    if (start > first_frame_high[lane]) first_frame_high[lane] = start;
    if (word >= 0 && word < 64) first_seen[lane][word] = 1'b1;
    if (offset > SYNC_LATE) begin
      first_late[lane]++;
      if (offset < first_late_low[lane]) first_late_low[lane] = offset;
      if (offset > first_late_high[lane]) first_late_high[lane] = offset;
      first_late_list[lane] = {first_late_list[lane], $sformatf(" %0d", word)};
    end
  endtask

  // The write starts on a rising edge of the lane's ADC clock, so that its effect reaches the lane's
  // synchronizer away from an ADC edge and sample 0 comes a fixed number of samples later whatever
  // the phase of core_clk. Started at any time up to 12 ns after the edge, it still does.
  task automatic first_wait(input int lane, input int target);
    while (lane_index(lane) < target) @(posedge core_clk);
    first_call[lane] = lane_index(lane);
    case (lane)
      0: @(posedge adc_clk0);
      1: @(posedge adc_clk1);
      default: @(posedge adc_clk2);
    endcase
  endtask

  task automatic run_sync_first();
    int checked_before;
    bit ended;
    real deadline;
    watchdog_ns = 2500000.0;
    bring_up("syncs", 100);
    capture_off();

    // the case's one packet of each lane
    for (int lane = 0; lane < 3; lane++) begin
      first_packet[lane] = -1;
      for (int p = 0; p < packets; p++) begin
        if (pkt_lanes[p] == (1 << lane)) first_packet[lane] = p;
      end
      if (first_packet[lane] < 0) begin
        fail($sformatf("case syncs has no packet of lane %0d alone", lane));
        return;
      end
      first_late[lane] = 0;
      first_late_low[lane] = 1 << 30;
      first_late_high[lane] = -(1 << 30);
      first_word_low[lane] = 1 << 30;
      first_word_high[lane] = -(1 << 30);
      first_latency_low[lane] = 1 << 30;
      first_latency_high[lane] = -(1 << 30);
      first_frame_high[lane] = 0;
      first_late_list[lane] = "";
      for (int word = 0; word < 64; word++) begin
        first_seen[lane][word] = 1'b0;
      end
    end
    sync_checked = 0;
    sync_late = 0;
    sync_early = 0;
    sync_unchecked = 0;
    sync_low = 1 << 30;
    sync_high = -(1 << 30);
    sync_watch = 1'b1;
    first_watch = 1'b1;

    for (int round = 0; round < FIRST_ROUNDS; round++) begin
      first_round = round;
      checked_before = sync_checked;
      for (int p = 0; p < packets; p++) begin
        pkt_replays[p] = 0;
        pkt_done[p] = 0;
        pkt_aborts[p] = 0;
      end
      for (int lane = 0; lane < 3; lane++) begin
        lane_live_valid[lane] = 1'b0;
      end
      play_all();

      // capture on with lanes 1 and 2 held in reset
      reset_watch[1] = 1'b1;
      reset_held[1] = 1'b1;
      reset_watch[2] = 1'b1;
      reset_held[2] = 1'b1;
      first_wait(0, pkt_sync_start[first_packet[0]] - FIRST_WORD - round - FIRST_LATENCY[0]);
      control(1'b1, 1'b0, 3'b110);
      epoch_start(3'b001);

      // lane releases
      first_wait(1, pkt_sync_start[first_packet[1]] - FIRST_WORD - round - FIRST_LATENCY[1]);
      control(1'b1, 1'b0, 3'b100);
      epoch_start(3'b010);
      reset_held[1] = 1'b0;
      first_wait(2, pkt_sync_start[first_packet[2]] - FIRST_WORD - round - FIRST_LATENCY[2]);
      control(1'b1, 1'b0, 3'b000);
      epoch_start(3'b100);
      reset_held[2] = 1'b0;

      // every replay ended, then the drain
      deadline = $realtime + 150000.0;
      do begin
        @(posedge core_clk);
        ended = !any_active();
        for (int lane = 0; lane < 3; lane++) begin
          if (pkt_done[first_packet[lane]] + pkt_aborts[first_packet[lane]] == 0) ended = 1'b0;
        end
      end while (!ended && u_adc0.index < case_samples && $realtime < deadline);
      #(4000.0);
      check_outcomes(1'b1);
      capture_off();
      if (sync_checked - checked_before != 3) begin
        fail($sformatf("round %0d: %0d of 3 first records had their sync start checked", round,
                       sync_checked - checked_before));
      end
    end
    first_watch = 1'b0;
    sync_watch = 1'b0;
    check_slots_idle();
    check_counters();

    for (int lane = 0; lane < 3; lane++) begin
      note($sformatf("lane %0d: sync words at lane samples %0d to %0d, first frames up to ring index %0d, sample 0 came %0d to %0d samples after the write began",
                     lane, first_word_low[lane], first_word_high[lane], first_frame_high[lane],
                     first_latency_low[lane], first_latency_high[lane]));
      if (first_late[lane] > 0) begin
        note($sformatf("lane %0d: %0d first records late by %0d to %0d samples, sync words at lane samples%s",
                       lane, first_late[lane], first_late_low[lane], first_late_high[lane],
                       first_late_list[lane]));
      end
      for (int word = FIRST_COVER_LOW; word <= FIRST_COVER_HIGH; word++) begin
        if (!first_seen[lane][word]) begin
          fail($sformatf("lane %0d: no round put its sync word at lane sample %0d", lane, word));
        end
      end
    end
    note($sformatf("%0d first sync starts checked (%0d late, %0d early), %0d unchecked, first frames from %0d to %0d ADC samples from the sync word",
                   sync_checked, sync_late, sync_early, sync_unchecked, sync_low, sync_high));
    if (sync_checked != FIRST_ROUNDS * 3 || sync_unchecked != 0) begin
      fail($sformatf("%0d of %0d replays had their sync start checked", sync_checked, FIRST_ROUNDS * 3));
    end
    if (unchecked_samples > 0) begin
      fail($sformatf("%0d replayed samples lay outside the model's frames", unchecked_samples));
    end
  endtask
