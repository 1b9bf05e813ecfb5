  // sync start of each replay against its packet, in ADC samples of the file
  int sync_checked = 0;
  int sync_late = 0;
  int sync_early = 0;
  int sync_unchecked = 0;
  int sync_low = 1 << 30;
  int sync_high = -(1 << 30);
  logic [31:0] sync_phases [3];

  // Frame j of a lane is the window of samples 8j to 8j + 16 x TAPS - 1, and its bin sample stands
  // 8 x TAPS samples into it. The first replayed frame must stand at most half a frame step after
  // the sync word's first sample, so that the first symbol is replayed whole.
  localparam int SYNC_LATE = 4;
  localparam int SYNC_EARLY = 40;

  task automatic sync_start_check(input int slot, input int lane, input int start, input int live);
    int packet;
    int first_sample;
    int offset;
    int phase;
    packet = s_packet[slot];
    if (!align_valid[lane]) begin
      sync_unchecked++;
      note($sformatf("replay of packet %0d: lane %0d not aligned, sync start unchecked", packet, lane));
      return;
    end
    first_sample = align_phase[lane] + 8 * model_frame(lane, start, live);
    offset = first_sample + 8 * case_taps - pkt_sync_start[packet];
    phase = modulo(pkt_sync_start[packet] - first_sample + 8 * start, 32);
    sync_phases[lane][phase] = 1'b1;
    sync_checked++;
    if (offset < sync_low) sync_low = offset;
    if (offset > sync_high) sync_high = offset;
    if (verbose) begin
      note($sformatf("packet %0d lane %0d bin %0d sync phase %0d: first frame stands at %0d", packet, lane,
                     s_bin[slot], phase, offset));
    end
    if (offset > SYNC_LATE) begin
      sync_late++;
      fail($sformatf("replay of packet %0d (bin %0d, sync phase %0d): first frame stands %0d ADC samples after the sync word's first sample, at most %0d allowed",
                     packet, s_bin[slot], phase, offset, SYNC_LATE));
    end else if (offset < -SYNC_EARLY) begin
      sync_early++;
      fail($sformatf("replay of packet %0d (bin %0d, sync phase %0d): first frame stands %0d ADC samples before the sync word's first sample, at most %0d allowed",
                     packet, s_bin[slot], phase, -offset, SYNC_EARLY));
    end
    if (first_watch) first_record(lane, packet, start, first_sample, offset);
  endtask

  // Each round plays the case one ADC sample later against the lanes' frame grids, so that over 32
  // rounds each lane's sync word starts at every phase of a symbol (four frames).
  localparam int SYNC_ROUNDS = 32;

  task automatic run_sync_start();
    watchdog_ns = 4000000.0;
    bring_up("syncs", 100);
    sync_watch = 1'b1;
    for (int lane = 0; lane < 3; lane++) begin
      sync_phases[lane] = '0;
    end
    for (int round = 0; round < SYNC_ROUNDS; round++) begin
      for (int p = 0; p < packets; p++) begin
        pkt_replays[p] = 0;
        pkt_done[p] = 0;
        pkt_aborts[p] = 0;
      end
      do @(posedge adc_clk0); while (u_adc0.edges % 32 != round);
      play_all();
      wait_quiet(200000.0);
      check_outcomes(1'b1);
    end
    check_slots_idle();
    check_counters();
    note($sformatf("%0d sync starts checked (%0d late, %0d early), %0d unchecked, first frames from %0d to %0d ADC samples from the sync word",
                   sync_checked, sync_late, sync_early, sync_unchecked, sync_low, sync_high));
    if (sync_checked != SYNC_ROUNDS * packets) begin
      fail($sformatf("%0d of %0d replays had their sync start checked", sync_checked, SYNC_ROUNDS * packets));
    end
    for (int lane = 0; lane < 3; lane++) begin
      if (sync_phases[lane] != '1) begin
        fail($sformatf("lane %0d sync words met the symbol phases %b only", lane, sync_phases[lane]));
      end
    end
    if (unchecked_samples > 0) begin
      fail($sformatf("%0d replayed samples lay outside the model's frames", unchecked_samples));
    end
  endtask
