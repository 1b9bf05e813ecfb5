  // A packet at 16 MHz shows in bins 0, 1 and 15 of lane 0 and in bins 16, 17 and 31 of lane 1. The
  // case gives lane 0 the packet with heavy noise and lane 1 the packet 24 samples later at twice the
  // level, so that in every alignment bin 0 detects first and not again once bins 15 to 17 detect.
  // Bin 0 joins bins 15, 16 and 17 only through its alias at +16 MHz, so the entry that bin 0 opens
  // must take all of them, and the packet must open exactly one entry and be replayed once.
  task automatic run_nyquist_lead();
    logic [15:0] merged;
    logic [15:0] refused;
    logic [15:0] removed;
    watchdog_extra_ns += 300000.0;
    abort_lanes = 3'b000;
    run_case("nyquist", 64);
    reg_expect(REG_DETECT_COUNT, 16'd1, 16'hFFFF, "with one entry for the packet at 16 MHz");
    reg_read(REG_MERGE_COUNT, merged);
    reg_read(REG_DROP_FULL_COUNT, refused);
    reg_read(REG_DROP_OLD_COUNT, removed);
    if (merged == 16'd0 || refused != 16'd0 || removed != 16'd0) begin
      fail($sformatf("packet at 16 MHz: %0d detections merged, %0d refused and %0d removed", merged, refused,
                     removed));
    end
    note($sformatf("packet at 16 MHz: one entry, %0d detections merged into it, %0d replays", merged,
                   pkt_replays[0]));
  endtask
