  // replay speed of four packets granted one after another, in arrangements 4400 samples apart
  localparam real STAGGER_TARGET = 2.0;

  task automatic run_staggered();
    int arrangements;
    int first;
    int next_start;
    int earliest;
    int caught;
    int low_slot;
    int samples [4];
    int frames [4];
    int offsets [4];
    real speed;
    real lowest;
    real worst;
    string bin_list;
    watchdog_ns = 2500000.0;
    bring_up("stagger", 3000);
    arrangements = packets / 4;
    worst = -1.0;
    play_all();
    for (int a = 0; a < arrangements; a++) begin
      first = 4 * a;
      for (int s = 0; s < 4; s++) begin
        samples[s] = slot_speed_samples[s];
        frames[s] = slot_speed_frames[s];
      end

      // every replay of the arrangement caught up before the next one, with time for capture off and on
      next_start = a + 1 < arrangements ? pkt_sync_start[first + 4] : case_samples + 256;
      for (int p = first + 5; p < first + 8 && a + 1 < arrangements; p++) begin
        if (pkt_sync_start[p] < next_start) next_start = pkt_sync_start[p];
      end
      forever begin
        @(posedge core_clk);
        caught = 0;
        for (int s = 0; s < 4; s++) begin
          if (s_active[s] && s_packet[s] >= first && s_packet[s] < first + 4 && s_speed_done[s]) caught++;
        end
        if (caught == 4) break;
        if (u_adc0.index >= next_start - 256 - 900) begin
          fail($sformatf("arrangement %0d: only %0d of its four replays caught up", a, caught));
          break;
        end
      end

      // lowest slot of the arrangement
      lowest = -1.0;
      low_slot = 0;
      bin_list = "";
      for (int s = 0; s < 4; s++) begin
        samples[s] = slot_speed_samples[s] - samples[s];
        frames[s] = slot_speed_frames[s] - frames[s];
        if (frames[s] > 0) begin
          speed = real'(samples[s]) / real'(frames[s]);
          if (lowest < 0.0 || speed < lowest) begin
            lowest = speed;
            low_slot = s;
          end
        end
      end
      earliest = pkt_sync_start[first];
      for (int p = first + 1; p < first + 4; p++) begin
        if (pkt_sync_start[p] < earliest) earliest = pkt_sync_start[p];
      end
      for (int p = first; p < first + 4; p++) begin
        offsets[p - first] = pkt_sync_start[p] - earliest;
        for (int s = 0; s < 4; s++) begin
          if (s_active[s] && s_packet[s] == p) bin_list = {bin_list, $sformatf(" %0d", s_bin[s])};
        end
      end
      note($sformatf("arrangement %0d: bins%s, sync words at %0d %0d %0d %0d samples, lowest slot %0d at %0.3f",
                     a, bin_list, offsets[0], offsets[1], offsets[2], offsets[3], low_slot, lowest));
      if (lowest < 0.0) begin
        fail($sformatf("arrangement %0d: no replay caught up, so its replay speed is unknown", a));
      end else begin
        if (worst < 0.0 || lowest < worst) worst = lowest;
        if (lowest < STAGGER_TARGET) begin
          fail($sformatf("arrangement %0d (bins%s, sync words at %0d %0d %0d %0d samples): slot %0d replays at %0.3f samples a frame, below %0.1f",
                         a, bin_list, offsets[0], offsets[1], offsets[2], offsets[3], low_slot, lowest,
                         STAGGER_TARGET));
        end
      end

      // capture off ends the four replays, and capture on restarts the lanes' frame indices
      event_begin(3'b111, EVENT_CAPTURE, $sformatf("capture off after arrangement %0d", a));
      control(1'b0);
      event_effect(3'b111, EVENT_CAPTURE);
      capture_off(20000.0, 1'b0);
      control(1'b1);
      event_release();
      event_end(3'b111, EVENT_CAPTURE, $sformatf("capture off after arrangement %0d", a));
      for (int lane = 0; lane < 3; lane++) begin
        align_valid[lane] = 1'b0;
      end
      // the model's bin samples cover the first arrangement only
      bins_mask = 0;
      if (a + 1 < arrangements && u_adc0.index >= next_start - 256) begin
        fail($sformatf("capture was enabled again at ADC sample %0d, after arrangement %0d had started",
                       u_adc0.index, a + 1));
      end
    end
    #(10000.0);
    check_slots_idle();
    check_outcomes(1'b0);
    check_counters();
    if (worst < 0.0) begin
      fail("no replay caught up, so the replay speed is unknown");
    end else begin
      staggered_speed = worst;
      note($sformatf("replay speed of the staggered arrangements %0.2f", worst));
    end
  endtask
