  // The run lane_stops holds four parts, entries, adc_pause, twin_lanes and stop_lengths, one after
  // the other, so that the bench keeps to twelve runs. entries runs first, from time zero as a run of its own
  // would, since it needs lanes with no case loaded. Before each later part the ADC clocks are
  // held and released again at the phases that they take at time zero, counted from a falling
  // edge of core_clk as the core clock starts, the bench's lane and slot records are cleared as at
  // time zero, and the part then starts 10 ns after that edge, as a run does. The memories keep
  // what the earlier parts wrote, as they do across the resets of other runs.
  task automatic restart_as_at_time_zero(input string part);
    u_adc0.held = 1'b1;
    u_adc1.held = 1'b1;
    u_adc2.held = 1'b1;
    // running as at time zero; entries leaves adc_clk0 stopped
    u_adc0.running = 1'b1;
    u_adc1.running = 1'b1;
    u_adc2.running = 1'b1;
    // every ADC driver reaches its stopped state within one period of 31.25 ns
    #(100.0);
    note($sformatf("part %s: ADC clocks started again as at time zero, %0d replayed samples were unchecked before it",
                   part, unchecked_samples));
    unchecked_samples = 0;
    for (int lane = 0; lane < 3; lane++) begin
      play_round[lane] = 0;
      align_valid[lane] = 1'b0;
      lane_live_valid[lane] = 1'b0;
      epoch_pending[lane] = 1'b0;
    end
    for (int slot = 0; slot < 4; slot++) begin
      slot_speed_samples[slot] = 0;
      slot_speed_frames[slot] = 0;
      abort_due[slot] = 0;
    end
    reg_reset_model();
    slots_clear();
    @(negedge core_clk);
    fork
      begin #(0.001 + u_adc0.start_ps / 1000.0); u_adc0.held = 1'b0; end
      begin #(0.001 + u_adc1.start_ps / 1000.0); u_adc1.held = 1'b0; end
      begin #(0.001 + u_adc2.start_ps / 1000.0); u_adc2.held = 1'b0; end
    join_none
    #(10.0);
  endtask

  task automatic run_lane_stops();
    // entries sets watchdog_ns as it starts; the watchdog then adds the budgets of the three later
    // parts and of the restarts between them
    watchdog_extra_ns = 700000.0 + 800000.0 + 400000.0 + 1500.0;
    run_entries();
    restart_as_at_time_zero("adc_pause");
    run_adc_pause();
    restart_as_at_time_zero("twin_lanes");
    run_twin_lanes();
    restart_as_at_time_zero("stop_lengths");
    run_stop_lengths();
  endtask
