  // lane 1 stopped as its first detections arrive after a lane reset
  localparam int STOP_TRIALS = 24;
  localparam real STOP_FIRST_NS = 6000.0;
  localparam real STOP_STEP_NS = 50.0;

  // Lane 0 is stopped, lane 2 is held in reset and lane 1 is silent, so with an all-ones pattern of
  // 8 and a threshold of 8 each bin of lane 1 detects in every frame once its phase holds 8
  // decisions. The two pipes see the bins k and k + 8 in the same beat, so every detection has a
  // twin and the counters grow by an even number, however early lane 1 is stopped again. The stop
  // moves in steps of a fifth of a frame through the frames in which the first detections arrive.
  task automatic run_entries();
    int total;
    int count;
    int silent;
    int detecting;
    watchdog_ns = 2000000.0;
    chip_reset();
    rx_flush = 1'b1;
    xcheck_after(100.0);
    configure(24'h0000FF, 8, 8, 4, 16);
    control(1'b1, 1'b0, 3'b110);

    // lane 0 stopped by its clock rather than held in reset, which would hold back lane 1's clear
    u_adc0.running = 1'b0;
    #(3000.0);
    zero_counters();
    silent = 0;
    detecting = 0;
    for (int trial = 0; trial < STOP_TRIALS; trial++) begin
      while (u_adc1.edges % 8 != 0) @(posedge adc_clk1);
      control(1'b1, 1'b0, 3'b100);
      #(STOP_FIRST_NS + STOP_STEP_NS * trial);
      control(1'b1, 1'b0, 3'b110);
      #(1000.0);
      read_detections(total);
      zero_counters();
      count = total;
      if (count % 2 != 0) begin
        fail($sformatf("trial %0d: %0d detections of lane 1, bins k and k + 8 differ on the same silent beats",
                       trial, count));
      end else if (verbose) begin
        note($sformatf("trial %0d: %0d detections", trial, count));
      end
      if (count == 0) silent++;
      if (count > 0) detecting++;
    end
    if (silent == 0 || detecting == 0) begin
      fail($sformatf("the stops missed the first detections: %0d trials silent, %0d detecting", silent,
                     detecting));
    end
    note($sformatf("%0d of %0d trials stopped before the first detection", silent, STOP_TRIALS));
    full_table();
  endtask

  // Lane 1 alone fills the table with long replays. It opens an entry about every 5 frames, and the
  // four replays outlast the run, so once the table is full no entry is freed until the first
  // waiting one ages out. Over that interval no detection may open an entry.
  localparam real FILL_NS = 20000.0;
  localparam real FULL_NS = 2500.0;

  task automatic full_table();
    logic [15:0] opened;
    logic [15:0] opened_later;
    logic [15:0] refused;
    logic [15:0] dropped;
    logic [15:0] started;
    reg_write(REG_REPLAY_LENGTH, 16'd1024);
    while (u_adc1.edges % 8 != 0) @(posedge adc_clk1);
    control(1'b1, 1'b0, 3'b100);
    #(FILL_NS);
    reg_read(REG_DETECT_COUNT, opened);
    #(FULL_NS);
    reg_read(REG_DETECT_COUNT, opened_later);
    reg_read(REG_DROP_FULL_COUNT, refused);
    reg_read(REG_DROP_OLD_COUNT, dropped);
    reg_read(REG_REPLAY_COUNT, started);
    note($sformatf("full table: %0d then %0d entries opened, %0d detections refused, %0d dropped, %0d replays",
                   opened, opened_later, refused, dropped, started));
    if (dropped != 0 || started != 4) begin
      fail($sformatf("the table was not held full: %0d entries dropped, %0d replays started", dropped, started));
    end
    if (opened < 8 || refused == 0) begin
      fail($sformatf("the table did not fill: %0d entries opened, %0d detections refused", opened, refused));
    end
    if (opened_later != opened) begin
      fail($sformatf("%0d detections opened entries in a full table", int'(opened_later) - int'(opened)));
    end
    control(1'b1, 1'b0, 3'b110);
  endtask
