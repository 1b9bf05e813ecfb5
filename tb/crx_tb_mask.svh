  // bin mask registers: every bit, core reset and rst_n
  task automatic mask_registers();
    logic [15:0] one;
    logic [15:0] values [3];
    for (int position = 0; position < 16; position++) begin
      one = 16'h0001 << position;
      for (int pass = 0; pass < 2; pass++) begin
        // a walking one in one register beside walking zeros, at other positions in the others
        values[0] = one;
        values[1] = ~((one << 5) | (one >> 11));
        values[2] = (one << 11) | (one >> 5);
        for (int n = 0; n < 3; n++) begin
          reg_write(7'(REG_BIN_MASK_0 + n), pass == 0 ? values[n] : ~values[n]);
        end
        for (int n = 0; n < 3; n++) begin
          reg_check(7'(REG_BIN_MASK_0 + n), $sformatf("walking bit %0d", position));
        end
      end
    end

    write_mask(48'h3C96_A50F_81E7);
    reg_write(REG_MASK_COUNT, 16'h4D2B);
    control(1'b0, 1'b1);
    control(1'b0, 1'b0);
    for (int a = REG_BIN_MASK_0; a <= REG_MASK_COUNT; a++) begin
      reg_check(7'(a), "after a core reset");
    end
    chip_reset();
    rx_flush = 1'b0;
    rx_idle_only = 1'b1;
    xcheck_after(100.0);
    for (int a = REG_BIN_MASK_0; a <= REG_MASK_COUNT; a++) begin
      reg_check(7'(a), "after rst_n");
    end
  endtask

  // Silent lanes decide 0 in every bin, so with an all-ones pattern of 8 and a threshold of 8
  // every bin detects in every frame, and each detection of pipe 0 has a twin in pipe 1 in the
  // same cycle. With every bin masked nothing may open an entry or reach the port, and MASK_COUNT
  // counts both detections of each pair.
  task automatic mask_silent();
    logic [15:0] data;
    configure(24'h0000FF, 8, 8, 4, 16);
    write_mask('1);
    zero_counters();
    reg_write(REG_MASK_COUNT, 16'h0000);
    control(1'b1);
    #(10000.0);
    control(1'b1, 1'b0, 3'b111);
    #(1000.0);
    for (int a = REG_DETECT_COUNT; a <= REG_ABORT_COUNT; a++) begin
      reg_check(7'(a), "with every bin masked");
    end
    reg_read(REG_MASK_COUNT, data);
    if (data == 16'h0 || data[0]) begin
      fail($sformatf("MASK_COUNT %0d after the silent lanes, expected an even number above 0", data));
    end
    note($sformatf("MASK_COUNT %0d with every bin masked", data));

    // saturation, and a write while the count runs
    reg_write(REG_MASK_COUNT, 16'hFFFE);
    control(1'b1);
    #(9000.0);
    reg_expect(REG_MASK_COUNT, 16'hFFFF, 16'hFFFF, "after masked detections from 0xFFFE");
    #(2000.0);
    reg_expect(REG_MASK_COUNT, 16'hFFFF, 16'hFFFF, "saturated");
    reg_write(REG_MASK_COUNT, 16'h0100);
    reg_read(REG_MASK_COUNT, data);
    if (data < 16'h0100 || data > 16'h0200) begin
      fail($sformatf("MASK_COUNT 0x%04h soon after it was written 0x0100", data));
    end
    capture_off();
    write_mask('0);
  endtask

  // The mask case against the model. The masks of its first group are written before capture.
  // BIN_MASK_1 is written again while the case's waiting packet waits for a slot and the replay of
  // bins 29 to 31 runs, both in bins that the write masks, then BIN_MASK_2 and BIN_MASK_0, which
  // clears the bins of the first group's masked packet, before the second group comes.
  localparam int MASK_EDGE_SAMPLES = 75;

  task automatic run_mask_case();
    logic [15:0] data;
    int unchecked_before;
    int second_group;
    int entries;
    abort_lanes = 3'b000;
    unchecked_before = unchecked_samples;
    load_case("mask");
    bring_up("mask", 128, 4, case_mask_first);
    play_all();

    // rising edge 24 of the write, 2350 ns into the frame, at the sample the case gives
    while (u_adc1.index < case_mask_write - MASK_EDGE_SAMPLES) @(posedge core_clk);
    reg_write(REG_BIN_MASK_1, case_mask_second[31:16]);
    note($sformatf("BIN_MASK_1 written, lane 1 at ADC sample %0d", u_adc1.index));
    reg_read(REG_DROP_OLD_COUNT, data);
    if (data != 16'd0) begin
      fail("the waiting entry was dropped before BIN_MASK_1 was written, so its mask went untested");
    end
    for (int p = 0; p < packets; p++) begin
      if (pkt_expect[p] == EXPECT_ONE && pkt_sync_end[p] < case_mask_write &&
          (pkt_bins[p] & case_mask_second & ~case_mask_first) != '0 && (pkt_done[p] != 0 || pkt_aborts[p] != 0)) begin
        fail($sformatf("packet %0d was replayed before its bins were masked, so the mask went untested", p));
      end
    end
    reg_write(REG_BIN_MASK_2, case_mask_second[47:32]);
    reg_write(REG_BIN_MASK_0, case_mask_second[15:0]);
    mask_held = case_mask_first & case_mask_second;

    // every entry opened before the writes has been granted or dropped before the second group's sync
    // words end
    second_group = case_samples;
    for (int p = 0; p < packets; p++) begin
      if (pkt_sync_end[p] > case_mask_write && pkt_sync_end[p] < second_group) begin
        second_group = pkt_sync_end[p];
      end
    end
    wait_samples(second_group);
    mask_held = case_mask_second;

    wait_quiet(200000.0);
    check_outcomes(1'b1);
    check_slots_idle();
    check_counters();
    check_detections();
    entries = 0;
    for (int p = 0; p < packets; p++) begin
      if ((pkt_flags[p] & FLAG_DROP) == 0 || (pkt_flags[p] & FLAG_AGED) != 0) entries++;
    end
    reg_expect(REG_DETECT_COUNT, 16'(entries), 16'hFFFF, "with one entry for each unmasked packet");
    reg_expect(REG_DROP_OLD_COUNT, 16'(aged_packets), 16'hFFFF, "with the waiting entry aged out");
    reg_expect(REG_DROP_FULL_COUNT, 16'd0, 16'hFFFF, "after the mask case");
    for (int a = REG_BIN_MASK_0; a <= REG_BIN_MASK_2; a++) begin
      reg_check(7'(a), "after the mask case");
    end
    if (unchecked_samples != unchecked_before) begin
      fail($sformatf("%0d replayed samples of the mask case lay outside the model's frames",
                     unchecked_samples - unchecked_before));
    end
  endtask
