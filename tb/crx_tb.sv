`timescale 1ns/1ps

module crx_tb;

  // register map
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_OVERFLOW_CLEAR = 7'h03;
  localparam logic [6:0] REG_PATTERN_LO = 7'h04;
  localparam logic [6:0] REG_PATTERN_HI = 7'h05;
  localparam logic [6:0] REG_SYNC_LENGTH = 7'h06;
  localparam logic [6:0] REG_THRESHOLD = 7'h07;
  localparam logic [6:0] REG_MERGE_WINDOW = 7'h08;
  localparam logic [6:0] REG_REPLAY_LENGTH = 7'h09;
  localparam logic [6:0] REG_DETECT_COUNT = 7'h0A;
  localparam logic [6:0] REG_MERGE_COUNT = 7'h0B;
  localparam logic [6:0] REG_DROP_FULL_COUNT = 7'h0C;
  localparam logic [6:0] REG_DROP_OLD_COUNT = 7'h0D;
  localparam logic [6:0] REG_REPLAY_COUNT = 7'h0E;
  localparam logic [6:0] REG_ABORT_COUNT = 7'h0F;
  localparam logic [6:0] REG_BIN_MASK_0 = 7'h10;
  localparam logic [6:0] REG_BIN_MASK_1 = 7'h11;
  localparam logic [6:0] REG_BIN_MASK_2 = 7'h12;
  localparam logic [6:0] REG_MASK_COUNT = 7'h13;

  // loops over the map reach one address past it
  localparam int REG_LAST = 20;

  localparam logic [15:0] CHIP_ID = 16'hC0A2;
  localparam logic [15:0] IDLE_WORD = 16'hFFFF;

  // case files
  localparam int INFO_WORDS = 512;
  localparam int INFO_HEADER = 9;
  localparam int INFO_PACKET = 6;
  localparam int MAX_PACKETS = 64;
  localparam int BINS_MAX = 16 * 16 * 400;
  localparam int FLAG_EDGE = 1;
  localparam int FLAG_DROP = 2;
  localparam int FLAG_AGED = 4;
  localparam int FLAG_ANY = 8;
  localparam int FLAG_CENTRE = 16;

  // pins
  logic       core_clk;
  logic       rst_n;
  logic       test_mode;
  logic       scan_en;
  logic [4:0] scan_in;
  logic [4:0] scan_out;
  logic [7:0] adc_d0;
  logic [7:0] adc_d1;
  logic [7:0] adc_d2;
  logic       adc_clk0;
  logic       adc_clk1;
  logic       adc_clk2;
  logic       spi_clk;
  logic       spi_cs_n;
  logic       spi_mosi;
  logic       spi_miso;
  logic [7:0] host_d;
  logic       host_clk_out;

  crx_chip dut (
    .adc_d0(adc_d0),
    .adc_clk0(adc_clk0),
    .adc_d1(adc_d1),
    .adc_clk1(adc_clk1),
    .adc_d2(adc_d2),
    .adc_clk2(adc_clk2),
    .spi_clk(spi_clk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .host_d(host_d),
    .host_clk_out(host_clk_out),
    .core_clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  crx_tb_adc #(.MAX_SAMPLES(40960)) u_adc0 (.adc_clk(adc_clk0), .adc_d(adc_d0));
  crx_tb_adc #(.MAX_SAMPLES(40960)) u_adc1 (.adc_clk(adc_clk1), .adc_d(adc_d1));
  crx_tb_adc #(.MAX_SAMPLES(40960)) u_adc2 (.adc_clk(adc_clk2), .adc_d(adc_d2));

  crx_tb_spi u_spi (
    .spi_clk(spi_clk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso)
  );

  // run state
  string test_name;
  real period_ns;
  bit core_clk_stall = 1'b0;
  int errors = 0;
  int error_prints = 0;
  real watchdog_ns = 0.0;
  bit finished = 1'b0;
  bit verbose = 1'b0;
  logic [2:0] abort_lanes = 3'b000;

  // host port receiver
  logic [7:0] host_high;
  bit rx_flush = 1'b1;
  bit rx_idle_only = 1'b0;
  // capture is off and draining: a replay granted just before can still send its first record
  bit drain_window = 1'b0;
  int rx_state = 0;
  longint host_words = 0;
  longint idle_words = 0;
  longint busy_words = 0;
  longint records = 0;
  longint sample_words = 0;
  longint checked_samples = 0;
  longint unchecked_samples = 0;
  int idle_only_violations = 0;

  // reset events
  localparam int EVENT_LANE = 0;
  localparam int EVENT_STOP = 1;
  localparam int EVENT_CAPTURE = 2;
  localparam int EVENT_CORE = 3;
  localparam int EVENT_CHIP = 4;

  // frame alignment of each lane against the model, found from the first record
  bit align_valid [3];
  int align_phase [3];
  bit align_odd [3];
  int align_live_frame [3];
  int align_live [3];
  int align_index [3];

  // lanes reset by a run whose aborted records are checked against the new time base, and those
  // still held in reset
  bit reset_watch [3];
  bit reset_held [3];

  // first records checked against their packet's sync word
  bit sync_watch = 1'b0;
  // and also against the lane's time base
  bit first_watch = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (error_prints < 40) begin
      $display("ERROR %0t ns: %s", $realtime, message);
    end else if (error_prints == 40) begin
      $display("ERROR %0t ns: further errors counted, not printed", $realtime);
    end
    error_prints++;
  endtask

  task automatic note(input string message);
    $display("NOTE %0t ns: %s", $realtime, message);
  endtask

  // core clock
  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.352;
    end
    forever begin
      #(period_ns / 2.0);
      if (!core_clk_stall || core_clk) begin
        core_clk = ~core_clk;
      end
    end
  end

  // watchdog: a run sets watchdog_ns as it starts; a run of several parts adds the later parts'
  // budgets in watchdog_extra_ns
  real watchdog_extra_ns = 0.0;
  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    #(watchdog_extra_ns);
    if (!finished) begin
      fail($sformatf("watchdog: the run did not finish within %0.0f ns", watchdog_ns));
      finish_run();
    end
  end

  function automatic longint lane_edges(input int lane);
    case (lane)
      0: return u_adc0.edges;
      1: return u_adc1.edges;
      default: return u_adc2.edges;
    endcase
  endfunction

  // frame index of a lane restarts at 0 after its reset, and the first frame needs 2 x TAPS frames
  longint epoch_edges [3];
  bit epoch_pending [3];

  task automatic epoch_start(input logic [2:0] lanes);
    for (int lane = 0; lane < 3; lane++) begin
      if (lanes[lane]) begin
        epoch_edges[lane] = lane_edges(lane);
        epoch_pending[lane] = 1'b1;
      end
    end
  endtask

  function automatic int lane_index(input int lane);
    case (lane)
      0: return u_adc0.index;
      1: return u_adc1.index;
      default: return u_adc2.index;
    endcase
  endfunction

  // case data
  logic [31:0] info [0:INFO_WORDS-1];
  logic [15:0] bins0 [0:BINS_MAX-1];
  logic [15:0] bins1 [0:BINS_MAX-1];
  logic [15:0] bins2 [0:BINS_MAX-1];
  string case_name = "";
  int case_samples = 0;
  int bins_count = 0;
  int bins_first = 0;
  int bins_mask = 0;
  int packets = 0;
  logic [47:0] pkt_bins [MAX_PACKETS];
  int pkt_sync_start [MAX_PACKETS];
  int pkt_sync_end [MAX_PACKETS];
  int pkt_flags [MAX_PACKETS];
  int pkt_lanes [MAX_PACKETS];
  int pkt_replays [MAX_PACKETS];
  int pkt_aborts [MAX_PACKETS];
  int pkt_done [MAX_PACKETS];
  int pkt_round [MAX_PACKETS];
  int pkt_start_index [MAX_PACKETS];
  int play_round [3];
  logic [23:0] case_pattern;
  int case_length;
  int case_threshold;
  int case_taps = 4;
  int model_detections [3][16];
  int model_masked [3][16];
  logic [47:0] case_mask_first;
  logic [47:0] case_mask_second;
  int case_mask_write;
  int aged_packets;

  // bins that no replay may come from, because every detection of them that could still be
  // replayed was masked
  logic [47:0] mask_held = '0;

  function automatic logic [15:0] bin_word(input int lane, input int phase, input int frame, input int k);
    int address;
    address = ((phase * bins_count) + (frame - bins_first)) * 16 + k;
    case (lane)
      0: return bins0[address];
      1: return bins1[address];
      default: return bins2[address];
    endcase
  endfunction

  function automatic bit has_bins(input int lane);
    return bins_count > 0 && bins_mask[lane];
  endfunction

  task automatic load_case(input string name);
    string prefix;
    prefix = {"tests/cases/chip_", name};
    for (int n = 0; n < INFO_WORDS; n++) begin
      info[n] = '0;
    end
    $readmemh({prefix, "_info.hex"}, info);
    case_name = name;
    case_samples = info[0];
    bins_count = info[1];
    bins_first = info[2];
    bins_mask = info[3];
    case_pattern = info[4][23:0];
    case_length = info[5];
    case_threshold = info[6];
    packets = info[7];
    case_taps = info[8];
    if (case_taps != crx_pkg::CRX_TAPS) begin
      fail($sformatf("case %s was generated for TAPS %0d, the RTL has %0d", name, case_taps, crx_pkg::CRX_TAPS));
    end
    if (case_samples > u_adc0.MAX_SAMPLES) begin
      fail($sformatf("case %s: %0d samples a lane exceed the ADC driver's store", name, case_samples));
      case_samples = u_adc0.MAX_SAMPLES;
    end
    if (case_samples == 0 || packets > MAX_PACKETS) begin
      fail($sformatf("case %s: info file missing or malformed", name));
      packets = 0;
    end
    if (bins_count * 256 > BINS_MAX) begin
      fail($sformatf("case %s: %0d bin frames exceed the bench's store", name, bins_count));
      bins_count = 0;
    end
    for (int p = 0; p < packets; p++) begin
      pkt_bins[p] = {info[INFO_HEADER + INFO_PACKET * p + 1][15:0], info[INFO_HEADER + INFO_PACKET * p]};
      pkt_sync_start[p] = info[INFO_HEADER + INFO_PACKET * p + 2];
      pkt_sync_end[p] = info[INFO_HEADER + INFO_PACKET * p + 3];
      pkt_flags[p] = info[INFO_HEADER + INFO_PACKET * p + 5];
      pkt_lanes[p] = 0;
      for (int lane = 0; lane < 3; lane++) begin
        if (pkt_bins[p][16 * lane +: 16] != 16'h0) begin
          pkt_lanes[p] |= 1 << lane;
        end
      end
      pkt_replays[p] = 0;
      pkt_aborts[p] = 0;
      pkt_done[p] = 0;
      pkt_round[p] = -1;
    end
    for (int lane = 0; lane < 3; lane++) begin
      for (int phase = 0; phase < 16; phase++) begin
        model_detections[lane][phase] = info[INFO_HEADER + INFO_PACKET * packets + 16 * lane + phase];
      end
    end

    // mask cases carry their masks, the mask write and the masked detections; other cases read 0
    begin
      int base;
      base = INFO_HEADER + INFO_PACKET * packets + 48;
      case_mask_first = {info[base + 2][15:0], info[base + 1][15:0], info[base][15:0]};
      case_mask_second = {info[base + 5][15:0], info[base + 4][15:0], info[base + 3][15:0]};
      case_mask_write = info[base + 6];
      for (int lane = 0; lane < 3; lane++) begin
        for (int phase = 0; phase < 16; phase++) begin
          model_masked[lane][phase] = info[base + 7 + 16 * lane + phase];
        end
      end
    end
    aged_packets = 0;
    for (int p = 0; p < packets; p++) begin
      if ((pkt_flags[p] & FLAG_AGED) != 0) aged_packets++;
    end
    u_adc0.load({prefix, "_lane0_adc.hex"}, case_samples);
    u_adc1.load({prefix, "_lane1_adc.hex"}, case_samples);
    u_adc2.load({prefix, "_lane2_adc.hex"}, case_samples);
    if (bins_count > 0) begin
      if (bins_mask[0]) $readmemh({prefix, "_lane0_bins.hex"}, bins0, 0, 256 * bins_count - 1);
      if (bins_mask[1]) $readmemh({prefix, "_lane1_bins.hex"}, bins1, 0, 256 * bins_count - 1);
      if (bins_mask[2]) $readmemh({prefix, "_lane2_bins.hex"}, bins2, 0, 256 * bins_count - 1);
    end
    note($sformatf("case %s: %0d samples a lane, %0d packets, %0d bin frames", name, case_samples,
                   packets, bins_count));
  endtask

  // playback starts a new round of the case's packets in every lane
  task automatic play_all();
    for (int lane = 0; lane < 3; lane++) begin
      play_round[lane]++;
      align_valid[lane] = 1'b0;
    end
    u_adc0.play();
    u_adc1.play();
    u_adc2.play();
    for (int p = 0; p < packets; p++) begin
      pkt_round[p] = play_round[0];
    end
  endtask

  task automatic wait_samples(input int samples);
    while (!(u_adc0.index >= samples)) @(posedge core_clk);
  endtask

  // register access
  logic [15:0] reg_model [0:127];
  bit reg_known [0:127];
  int replay_length = 1024;

  task automatic reg_reset_model();
    for (int a = 0; a < 128; a++) begin
      reg_model[a] = 16'h0000;
      reg_known[a] = 1'b1;
    end
    reg_model[REG_ID] = CHIP_ID;
    reg_model[REG_PATTERN_LO] = 16'hBED6;
    reg_model[REG_PATTERN_HI] = 16'h0089;
    reg_model[REG_SYNC_LENGTH] = 16'd24;
    reg_model[REG_THRESHOLD] = 16'd22;
    reg_model[REG_MERGE_WINDOW] = 16'd4;
    reg_model[REG_REPLAY_LENGTH] = 16'd1024;
    reg_known[REG_STATUS] = 1'b0;
    replay_length = 1024;
  endtask

  function automatic logic [15:0] reg_written(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] value;
    value = data;
    case (address)
      REG_ID: value = CHIP_ID;
      REG_CONTROL: value = {11'h0, data[4:0]};
      REG_STATUS: value = reg_model[REG_STATUS];
      REG_OVERFLOW_CLEAR: value = 16'h0000;
      REG_PATTERN_LO: value = data;
      REG_PATTERN_HI: value = {8'h0, data[7:0]};
      REG_SYNC_LENGTH: begin
        if (data < 8) value = 8;
        if (data > 24) value = 24;
      end
      REG_THRESHOLD: value = {11'h0, data[4:0]};
      REG_MERGE_WINDOW: begin
        if (data > 4) value = 4;
      end
      REG_REPLAY_LENGTH: value = data;
      REG_BIN_MASK_0, REG_BIN_MASK_1, REG_BIN_MASK_2, REG_MASK_COUNT: value = data;
      default: begin
        if (address > REG_MASK_COUNT) value = 16'h0000;
      end
    endcase
    return value;
  endfunction

  function automatic bit is_counter(input int address);
    return address >= REG_DETECT_COUNT && address <= REG_ABORT_COUNT || address == REG_MASK_COUNT;
  endfunction

  task automatic reg_write(input logic [6:0] address, input logic [15:0] data, input int extra = 0);
    logic [15:0] unused;
    u_spi.frame(1'b0, address, data, unused, 0, extra);
    if (u_spi.miso_stray) begin
      fail($sformatf("spi_miso not 0 during a write of 0x%02h", address));
    end
    reg_model[address] = reg_written(address, data);
    if (is_counter(address)) begin
      reg_known[address] = 1'b1;
    end
    if (address == REG_REPLAY_LENGTH) begin
      replay_length = data == 16'h0 ? 1 : int'(data);
    end
  endtask

  task automatic reg_read(input logic [6:0] address, output logic [15:0] data, input int extra = 0);
    u_spi.frame(1'b1, address, 16'h0, data, 0, extra);
    if (u_spi.miso_stray) begin
      fail($sformatf("spi_miso not 0 outside the read data of 0x%02h", address));
    end
    if (u_spi.miso_unknown) begin
      fail($sformatf("spi_miso unknown during a read of 0x%02h", address));
    end
  endtask

  task automatic reg_check(input logic [6:0] address, input string what = "");
    logic [15:0] data;
    reg_read(address, data);
    if (reg_known[address] && data !== reg_model[address]) begin
      fail($sformatf("register 0x%02h %s read 0x%04h, expected 0x%04h", address, what, data,
                     reg_model[address]));
    end
  endtask

  task automatic reg_expect(input logic [6:0] address, input logic [15:0] expected,
                            input logic [15:0] mask = 16'hFFFF, input string what = "");
    logic [15:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register 0x%02h %s read 0x%04h, expected 0x%04h under mask 0x%04h", address,
                     what, data, expected, mask));
    end
  endtask

  task automatic configure(input logic [23:0] pattern, input int length, input int threshold,
                           input int window, input int replays);
    reg_write(REG_PATTERN_LO, pattern[15:0]);
    reg_write(REG_PATTERN_HI, {8'h0, pattern[23:16]});
    reg_write(REG_SYNC_LENGTH, 16'(length));
    reg_write(REG_THRESHOLD, 16'(threshold));
    reg_write(REG_MERGE_WINDOW, 16'(window));
    reg_write(REG_REPLAY_LENGTH, 16'(replays));
  endtask

  task automatic write_mask(input logic [47:0] mask);
    reg_write(REG_BIN_MASK_0, mask[15:0]);
    reg_write(REG_BIN_MASK_1, mask[31:16]);
    reg_write(REG_BIN_MASK_2, mask[47:32]);
  endtask

  task automatic control(input bit capture, input bit core_reset = 1'b0,
                         input logic [2:0] lane_reset = 3'b000);
    reg_write(REG_CONTROL, {11'h0, lane_reset, core_reset, capture});
  endtask

  // chip reset
  bit in_reset = 1'b1;
  bit xcheck = 1'b0;

  task automatic chip_reset(input real hold_ns = 200.0);
    in_reset = 1'b1;
    xcheck = 1'b0;
    u_spi.idle_check = 1'b0;
    rst_n = 1'b0;
    rx_flush = 1'b1;
    rx_state = 0;
    #(hold_ns);
    u_spi.idle_check = 1'b1;
    u_spi.idle_miso("as reset ends");
    rst_n = 1'b1;
    in_reset = 1'b0;
    reg_reset_model();
    slots_clear();
    mask_held = '0;
    for (int lane = 0; lane < 3; lane++) begin
      align_valid[lane] = 1'b0;
      reset_watch[lane] = 1'b0;
      reset_held[lane] = 1'b0;
    end
  endtask

  // outputs must be known once reset has acted
  always @(posedge core_clk) begin
    if (xcheck && $isunknown({host_d, host_clk_out, spi_miso, scan_out})) begin
      fail($sformatf("unknown output: host_d %b host_clk_out %b spi_miso %b scan_out %b",
                     host_d, host_clk_out, spi_miso, scan_out));
    end
  end

  task automatic xcheck_after(input real delay_ns);
    fork
      begin
        #(delay_ns);
        if (!in_reset) begin
          xcheck = 1'b1;
        end
      end
    join_none
  endtask

  int host_edges = 0;

  always @(posedge host_clk_out) begin
    host_high = host_d;
    host_edges++;
  end

  always @(negedge host_clk_out) begin
    if (!in_reset) begin
      host_word({host_high, host_d});
    end
  end

  // record parser
  logic [15:0] rx_header0;
  logic [15:0] rx_header1;
  logic [15:0] rx_samples [0:63];
  int rx_count = 0;
  int rx_index [3];
  longint rx_edges [3];
  int rx_received = 0;

  task automatic host_word(input logic [15:0] word);
    host_words++;
    if ($isunknown(word)) begin
      if (xcheck) begin
        fail($sformatf("unknown host word %h", word));
      end
      return;
    end
    if (rx_flush) begin
      rx_state = 0;
      return;
    end
    if (rx_idle_only && word != IDLE_WORD) begin
      idle_only_violations++;
      if (idle_only_violations <= 4) begin
        fail($sformatf("host word %h where only idle words may appear", word));
      end
    end
    case (rx_state)
      0: begin
        if (word == IDLE_WORD) begin
          idle_words++;
          check_due();
        end else begin
          busy_words++;
          rx_header0 = word;
          rx_state = 1;
          for (int lane = 0; lane < 3; lane++) begin
            rx_index[lane] = lane_index(lane);
            rx_edges[lane] = lane_edges(lane);
          end
        end
      end
      1: begin
        busy_words++;
        rx_header1 = word;
        rx_received = 0;
        rx_count = rx_header0[7:2] == 6'd0 ? 64 : int'(rx_header0[7:2]);
        if (rx_header1[0]) begin
          rx_state = 0;
          record_done();
        end else begin
          rx_state = 2;
        end
      end
      default: begin
        busy_words++;
        sample_words++;
        rx_samples[rx_received] = word;
        rx_received++;
        if (rx_received == rx_count) begin
          rx_state = 0;
          record_done();
        end
      end
    endcase
  endtask

  // replay slots
  bit s_active [4];
  int s_bin [4];
  bit s_edge [4];
  int s_next [4];
  int s_sent [4];
  int s_packet [4];
  int s_live0 [4];
  int s_age0 [4];
  int s_adc0 [4];
  bit s_speed_done [4];
  longint s_due_edges [4];
  bit s_due_valid [4];
  int s_lag [4];
  longint s_lag_edges [4];
  // a record of fewer than 64 samples ends a replay's catching up
  bit s_caught [4];
  int overdue_words = 0;
  int s_serial [4];
  int replay_serial = 0;
  int epoch_checks = 0;
  localparam int LIVE_SLACK = 10;
  localparam int DUE_SLACK = 8;

  // an idle port while a running replay has a record due means the framer stalled
  task automatic check_due();
    bit overdue;
    int late_slot;
    overdue = 1'b0;
    late_slot = 0;
    for (int s = 0; s < 4; s++) begin
      if (s_active[s] && s_due_valid[s] && !abort_lanes[s_bin[s] / 16] && !u_adc_stopped(s_bin[s] / 16) &&
          lane_edges(s_bin[s] / 16) > s_due_edges[s]) begin
        overdue = 1'b1;
        late_slot = s;
      end
    end
    if (!overdue) begin
      overdue_words = 0;
    end else begin
      overdue_words++;
      if (overdue_words == 8) begin
        fail($sformatf("the port is idle while slot %0d (bin %0d, %0d samples sent) has a record due",
                       late_slot, s_bin[late_slot], s_sent[late_slot]));
      end
    end
  endtask

  // replay speed per slot, summed over the slot's replays
  int slot_speed_samples [4];
  int slot_speed_frames [4];

  task automatic speed_done(input int slot, input int samples, input int frames);
    if (frames <= 0) return;
    slot_speed_samples[slot] += samples;
    slot_speed_frames[slot] += frames;
    note($sformatf("slot %0d (bin %0d) caught up: %0d samples in %0d frames", slot, s_bin[slot], samples,
                   frames));
  endtask

  function automatic real slowest_slot();
    real lowest;
    real speed;
    lowest = -1.0;
    for (int s = 0; s < 4; s++) begin
      if (slot_speed_frames[s] > 0) begin
        speed = real'(slot_speed_samples[s]) / real'(slot_speed_frames[s]);
        if (lowest < 0.0 || speed < lowest) lowest = speed;
      end
    end
    return lowest;
  endfunction
  int replays_started = 0;
  int replays_completed = 0;
  int replays_aborted = 0;
  int aborted_records = 0;
  int lane_last_live [3];
  int lane_last_index [3];
  bit lane_live_valid [3];
  int start_offset_min = 1 << 30;
  int start_offset_max = -(1 << 30);

  task automatic slots_clear();
    for (int s = 0; s < 4; s++) begin
      s_active[s] = 1'b0;
      s_due_valid[s] = 1'b0;
    end
    for (int lane = 0; lane < 3; lane++) begin
      lane_live_valid[lane] = 1'b0;
    end
    rx_state = 0;
  endtask


  function automatic int modulo(input int value, input int base);
    int result;
    result = value % base;
    if (result < 0) result += base;
    return result;
  endfunction

  function automatic bit samples_match(input int lane, input int phase, input int frame, input int k,
                                       input int count);
    for (int n = 0; n < count; n++) begin
      if (bin_word(lane, phase, frame + n, k) !== rx_samples[n]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // phases p and p + 8 (one frame apart) give equal even bins, so an even bin cannot tell them apart
  function automatic bit same_alignment(input int phase_a, input int frame_a, input int phase_b,
                                        input int frame_b, input int k);
    if (phase_a == phase_b) return modulo(frame_a - frame_b, 128) == 0;
    if (k % 2 == 1 || modulo(phase_a - phase_b, 16) != 8) return 1'b0;
    if (phase_a < phase_b) return modulo(frame_a - frame_b - 1, 128) == 0;
    return modulo(frame_b - frame_a - 1, 128) == 0;
  endfunction

  function automatic bit samples_fit(input int lane, input int phase, input int frame, input int k,
                                     input int count);
    for (int n = 0; n < count; n++) begin
      if (frame + n >= bins_first && frame + n < bins_first + bins_count &&
          bin_word(lane, phase, frame + n, k) !== rx_samples[n]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic align_search(input int lane, input int k, input int start, input int live,
                              input int count);
    int found;
    int found_phase;
    int found_frame;
    int index;
    found = 0;
    found_phase = 0;
    found_frame = 0;
    index = rx_index[lane];
    for (int phase = 0; phase < 16; phase++) begin
      for (int frame = bins_first; frame + count <= bins_first + bins_count; frame++) begin
        if (samples_match(lane, phase, frame, k, count)) begin
          if (found == 0 || !same_alignment(phase, frame, found_phase, found_frame, k)) begin
            found++;
            found_phase = phase;
            found_frame = frame;
          end
        end
      end
    end
    if (found == 0) begin
      fail($sformatf("lane %0d bin %0d: %0d replayed samples at ring index %0d match no alignment of the model",
                     lane, k, count, start));
    end else if (found > 1) begin
      note($sformatf("lane %0d: record at ring index %0d matches %0d alignments, left for the next",
                     lane, start, found));
    end else begin
      align_valid[lane] = 1'b1;
      align_odd[lane] = k % 2 == 1;
      align_phase[lane] = found_phase;
      align_live_frame[lane] = found_frame + modulo(live - start, 128);
      align_live[lane] = live;
      align_index[lane] = index;
      note($sformatf("lane %0d aligned: phase %0d, ring index %0d is model frame %0d, ADC sample %0d",
                     lane, found_phase, start, found_frame, index));
    end
  endtask

  // an alignment found on even bins may be the one eight samples away
  task automatic align_other(input int lane);
    if (align_phase[lane] < 8) begin
      align_phase[lane] += 8;
      align_live_frame[lane] -= 1;
    end else begin
      align_phase[lane] -= 8;
      align_live_frame[lane] += 1;
    end
  endtask

  // model frame of a ring index, placed by the lane's ADC time base
  function automatic int model_frame(input int lane, input int ring_index, input int live);
    int estimate;
    int live_frame;
    estimate = align_live_frame[lane] + (rx_index[lane] - align_index[lane]) / 8;
    live_frame = align_live_frame[lane] + modulo(live - align_live[lane], 128);
    while (live_frame + 64 < estimate) live_frame += 128;
    while (live_frame - 64 > estimate) live_frame -= 128;
    return live_frame - modulo(live - ring_index, 128);
  endfunction

  task automatic check_samples(input int lane, input int k, input int start, input int live,
                               input int count);
    int frame;
    int mismatches;
    if (!has_bins(lane)) begin
      unchecked_samples += count;
      return;
    end
    if (!align_valid[lane]) begin
      align_search(lane, k, start, live, count);
      if (!align_valid[lane]) begin
        unchecked_samples += count;
        return;
      end
    end
    frame = model_frame(lane, start, live);
    if (!align_odd[lane] && k % 2 == 1) begin
      if (!samples_fit(lane, align_phase[lane], frame, k, count)) begin
        align_other(lane);
        frame = model_frame(lane, start, live);
        note($sformatf("lane %0d: the first odd bin takes phase %0d", lane, align_phase[lane]));
      end
      align_odd[lane] = 1'b1;
    end
    mismatches = 0;
    for (int n = 0; n < count; n++) begin
      if (frame + n < bins_first || frame + n >= bins_first + bins_count) begin
        unchecked_samples++;
      end else if (bin_word(lane, align_phase[lane], frame + n, k) !== rx_samples[n]) begin
        mismatches++;
        if (mismatches <= 2) begin
          fail($sformatf("lane %0d bin %0d ring index %0d (model frame %0d): replayed %h, model %h",
                         lane, k, modulo(start + n, 128), frame + n, rx_samples[n],
                         bin_word(lane, align_phase[lane], frame + n, k)));
        end
      end else begin
        checked_samples++;
      end
    end
    if (mismatches > 2) begin
      fail($sformatf("lane %0d bin %0d: %0d of %0d samples of the record differ from the model",
                     lane, k, mismatches, count));
    end
  endtask

  // the packet a new replay belongs to
  function automatic int find_packet(input int bin, input int index);
    int best;
    best = -1;
    for (int p = 0; p < packets; p++) begin
      if (pkt_bins[p][bin] && pkt_round[p] == play_round[bin / 16] && pkt_sync_end[p] <= index + 64) begin
        if (best < 0 || pkt_sync_end[p] > pkt_sync_end[best]) begin
          best = p;
        end
      end
    end
    return best;
  endfunction

  task automatic record_done();
    int slot;
    int bin;
    int lane;
    int k;
    int count;
    int start;
    int live;
    int age;
    int index;
    int frames;
    int offset;
    int lag;
    bit edge_mark;
    bit first;
    bit last;
    bit aborted;
    slot = rx_header0[9:8];
    bin = rx_header0[15:10];
    edge_mark = rx_header0[1];
    first = rx_header0[0];
    start = rx_header1[15:9];
    live = rx_header1[8:2];
    last = rx_header1[1];
    aborted = rx_header1[0];
    count = aborted ? 0 : rx_count;
    lane = bin / 16;
    k = bin % 16;
    records++;
    if (verbose) begin
      note($sformatf("record slot %0d bin %0d count %0d edge %0d first %0d start %0d live %0d last %0d aborted %0d adc %0d",
                     slot, bin, count, edge_mark, first, start, live, last, aborted, rx_index[lane]));
      if (count > 0) begin
        note($sformatf("samples %h %h %h %h %h %h %h %h", rx_samples[0], rx_samples[1], rx_samples[2],
                       rx_samples[3], rx_samples[4], rx_samples[5], rx_samples[6], rx_samples[7]));
      end
    end

    if (bin > 47) begin
      fail($sformatf("record header %h %h: bin %0d out of range", rx_header0, rx_header1, bin));
      return;
    end
    if (aborted && rx_header0[7:2] != 6'd0) begin
      fail($sformatf("aborted record of slot %0d carries count %0d", slot, rx_header0[7:2]));
    end
    if (aborted && last) begin
      fail($sformatf("record of slot %0d is both last and aborted", slot));
    end
    index = rx_index[lane];
    age = modulo(live - start, 128);
    if (aborted && reset_watch[lane]) begin
      reset_live_check(slot, lane, live);
    end

    // live index follows the lane's frames. A record is read up to one record ahead of its header.
    if (lane_live_valid[lane] && !aborted) begin
      frames = (index - lane_last_index[lane]) / 8;
      if (frames >= 0 && frames < 100 && !u_adc_stopped(lane)) begin
        offset = modulo(live - lane_last_live[lane], 128) - frames;
        if (offset > 64) offset -= 128;
        if (offset < -64) offset += 128;
        if (offset > LIVE_SLACK || offset < -LIVE_SLACK) begin
          fail($sformatf("lane %0d live index moved %0d frames while the ADC gave %0d",
                         lane, modulo(live - lane_last_live[lane], 128), frames));
        end
      end
    end
    if (!aborted && first && !reset_held[lane]) begin
      reset_watch[lane] = 1'b0;
    end
    if (!aborted && epoch_pending[lane]) begin
      epoch_pending[lane] = 1'b0;
      frames = int'(rx_edges[lane] - epoch_edges[lane]) / 8;
      begin
        offset = modulo(live - (frames - 2 * case_taps), 128);
        if (offset > 64) offset -= 128;
        if (offset > LIVE_SLACK || offset < -LIVE_SLACK) begin
          fail($sformatf("lane %0d live index %0d, %0d frames after its reset (expected about %0d)", lane,
                         live, frames, frames - 2 * case_taps));
        end
        epoch_checks++;
      end
    end
    if (!aborted) begin
      lane_live_valid[lane] = 1'b1;
      lane_last_live[lane] = live;
      lane_last_index[lane] = index;
    end

    // the framer serves the eligible slot whose next sample is oldest, except that a replay that
    // catches up goes ahead of one that has caught up
    if (!aborted) begin
      for (int other = 0; other < 4; other++) begin
        if (other != slot && s_active[other] && s_due_valid[other] && !abort_lanes[s_bin[other] / 16] &&
            !(s_caught[other] && !(s_active[slot] && s_caught[slot])) &&
            !u_adc_stopped(s_bin[other] / 16) &&
            rx_edges[s_bin[other] / 16] > s_due_edges[other] - 8 * (DUE_SLACK - 2) + 8 * 8) begin
          frames = s_lag[other] + int'(rx_edges[s_bin[other] / 16] - s_lag_edges[other]) / 8;
          if (frames > age + 10) begin
            fail($sformatf("slot %0d served (next sample %0d frames old) while slot %0d was due with one %0d frames old",
                           slot, age, other, frames));
          end
        end
      end
    end

    if (first) begin
      if (s_active[slot]) begin
        fail($sformatf("slot %0d starts a replay of bin %0d while its replay of bin %0d runs",
                       slot, bin, s_bin[slot]));
      end
      s_active[slot] = 1'b1;
      s_bin[slot] = bin;
      s_edge[slot] = edge_mark;
      s_next[slot] = start;
      s_sent[slot] = 0;
      s_caught[slot] = 1'b0;
      s_live0[slot] = live;
      s_age0[slot] = age;
      s_adc0[slot] = index;
      s_speed_done[slot] = 1'b0;
      replays_started++;
      replay_serial++;
      s_serial[slot] = replay_serial;
      s_packet[slot] = find_packet(bin, index);
      if (mask_held[bin]) begin
        fail($sformatf("replay of bin %0d (slot %0d, ring index %0d), which is masked", bin, slot, start));
      end
      if (s_packet[slot] < 0) begin
        fail($sformatf("replay of bin %0d (slot %0d, ring index %0d) matches no packet", bin, slot, start));
      end else begin
        pkt_replays[s_packet[slot]]++;
        pkt_start_index[s_packet[slot]] = start;
        if (drain_window && pkt_expect[s_packet[slot]] == EXPECT_ONE) begin
          pkt_expect[s_packet[slot]] = EXPECT_ANY;
        end
        if (edge_mark != ((pkt_flags[s_packet[slot]] & FLAG_EDGE) != 0)) begin
          fail($sformatf("replay of packet %0d in bin %0d has edge flag %0d", s_packet[slot], bin, edge_mark));
        end
        // the model's best detection of this packet lies in its centre bin, which the entry must keep
        if ((pkt_flags[s_packet[slot]] & FLAG_CENTRE) != 0 && bin != pkt_flags[s_packet[slot]][13:8]) begin
          fail($sformatf("replay of packet %0d in bin %0d, its best detection is in bin %0d", s_packet[slot], bin,
                         pkt_flags[s_packet[slot]][13:8]));
        end
        // sync start against the packet, in ADC samples
        offset = index - 8 * age - 16 * case_taps - pkt_sync_start[s_packet[slot]];
        if (offset < start_offset_min) start_offset_min = offset;
        if (offset > start_offset_max) start_offset_max = offset;
        if (offset < -96 || offset > 160) begin
          fail($sformatf("replay of packet %0d starts %0d ADC samples from its sync start",
                         s_packet[slot], offset));
        end
      end
      note($sformatf("replay slot %0d bin %0d edge %0d start %0d live %0d packet %0d", slot, bin, edge_mark,
                     start, live, s_packet[slot]));
    end else if (!s_active[slot]) begin
      fail($sformatf("record for idle slot %0d (bin %0d) without the first mark", slot, bin));
      return;
    end else begin
      if (bin != s_bin[slot] || edge_mark != s_edge[slot]) begin
        fail($sformatf("slot %0d record of bin %0d edge %0d inside a replay of bin %0d edge %0d",
                       slot, bin, edge_mark, s_bin[slot], s_edge[slot]));
      end
      if (start != s_next[slot]) begin
        fail($sformatf("slot %0d record starts at ring index %0d, expected %0d", slot, start, s_next[slot]));
      end
    end

    // every sample is written and none is overwritten
    if (!aborted) begin
      if (age < count) begin
        fail($sformatf("slot %0d reads %0d samples from ring index %0d with live index %0d", slot, count,
                       start, live));
      end
      if (!u_adc_stopped(lane)) begin
        frames = s_age0[slot] + (index - s_adc0[slot]) / 8 - s_sent[slot];
        if (frames - age > LIVE_SLACK || age - frames > LIVE_SLACK) begin
          fail($sformatf("slot %0d: ring index %0d is %0d frames old, the ADC time gives %0d (overwritten?)",
                         slot, start, age, frames));
        end
      end
    end

    // replay speed: samples sent before the record that brings the slot within half a record of the
    // live index, against the frames the live index moved since the first record
    if (!aborted && !s_speed_done[slot]) begin
      lag = modulo(live - start - count, 128);
      if (lag < 32) begin
        s_speed_done[slot] = 1'b1;
        if (!first && !last) begin
          frames = modulo(live - s_live0[slot], 128);
          while (frames + 64 < (index - s_adc0[slot]) / 8) frames += 128;
          speed_done(slot, s_sent[slot], frames);
        end
      end
    end

    if (count > 0) begin
      check_samples(lane, k, start, live, count);
    end
    if (first && !aborted && sync_watch && s_packet[slot] >= 0) begin
      sync_start_check(slot, lane, start, live);
    end
    s_sent[slot] += count;
    if (!aborted && count < 64) s_caught[slot] = 1'b1;
    s_next[slot] = modulo(start + count, 128);

    // the next record is due once 64 samples are both written and earned, at 2 a frame
    s_due_valid[slot] = !aborted && !last;
    if (!aborted) begin
      lag = modulo(live - start - count, 128);
      s_lag[slot] = lag;
      s_lag_edges[slot] = rx_edges[lane];
      frames = 64 - lag > 32 ? 64 - lag : 32;
      s_due_edges[slot] = rx_edges[lane] + 8 * (frames + DUE_SLACK);
    end

    if (s_sent[slot] > replay_length) begin
      fail($sformatf("slot %0d sent %0d samples, replay length %0d", slot, s_sent[slot], replay_length));
    end
    if (aborted) begin
      aborted_records++;
      replays_aborted++;
      s_active[slot] = 1'b0;
      if (s_packet[slot] >= 0) pkt_aborts[s_packet[slot]]++;
      if (!abort_lanes[lane]) begin
        fail($sformatf("unexpected aborted record for slot %0d bin %0d", slot, bin));
      end
      note($sformatf("slot %0d aborted after %0d samples", slot, s_sent[slot]));
    end else if (last) begin
      if (s_sent[slot] != replay_length) begin
        fail($sformatf("slot %0d last record after %0d samples, replay length %0d", slot, s_sent[slot],
                       replay_length));
      end
      replays_completed++;
      s_active[slot] = 1'b0;
      if (s_packet[slot] >= 0) pkt_done[s_packet[slot]]++;
    end else if (s_sent[slot] == replay_length) begin
      fail($sformatf("slot %0d reached the replay length without the last mark", slot));
    end
  endtask

  function automatic bit u_adc_stopped(input int lane);
    case (lane)
      0: return !u_adc0.running;
      1: return !u_adc1.running;
      default: return !u_adc2.running;
    endcase
  endfunction

  // end of run
  task automatic check_slots_idle();
    for (int s = 0; s < 4; s++) begin
      if (s_active[s]) begin
        fail($sformatf("slot %0d still replays bin %0d at the end (%0d samples sent)", s, s_bin[s],
                       s_sent[s]));
      end
    end
  endtask

  // the model's detections of the lanes for their alignments (or either of p and p + 8 while only
  // even bins have settled it)
  task automatic model_span(input int counts [3][16], output int low, output int high);
    int own;
    int other;
    low = 0;
    high = 0;
    for (int lane = 0; lane < 3; lane++) begin
      own = counts[lane][align_phase[lane]];
      other = counts[lane][(align_phase[lane] + 8) % 16];
      low += align_odd[lane] || other > own ? own : other;
      high += align_odd[lane] || other < own ? own : other;
    end
  endtask

  // every detection the pipes raise counts once in DETECT, MERGE, DROP_FULL, DROP_OLD or MASK, and
  // DROP_OLD also counts the waiting entries that age out
  task automatic check_detections();
    logic [15:0] data;
    int counted;
    int masked;
    int low;
    int high;
    counted = 0;
    for (int n = 0; n < 4; n++) begin
      reg_read(7'(REG_DETECT_COUNT + n), data);
      counted += int'(data) - int'(reg_model[REG_DETECT_COUNT + n]);
    end
    reg_read(REG_MASK_COUNT, data);
    masked = int'(data) - int'(reg_model[REG_MASK_COUNT]);
    counted += masked - aged_packets;
    for (int lane = 0; lane < 3; lane++) begin
      if (!align_valid[lane]) begin
        fail($sformatf("lane %0d has no alignment, so its detections cannot be counted", lane));
        return;
      end
    end
    model_span(model_detections, low, high);
    if (counted < low || counted > high) begin
      fail($sformatf("the counters show %0d detections, the model %0d to %0d", counted, low, high));
    end
    note($sformatf("detections: counters %0d, model %0d to %0d", counted, low, high));
    model_span(model_masked, low, high);
    if (masked < low || masked > high) begin
      fail($sformatf("MASK_COUNT shows %0d detections, the model %0d to %0d", masked, low, high));
    end
    if (high > 0) begin
      note($sformatf("masked detections: MASK_COUNT %0d, model %0d to %0d", masked, low, high));
    end
  endtask

  // later checks count from the counters' present values
  task automatic counters_baseline();
    logic [15:0] data;
    for (int a = REG_DETECT_COUNT; a <= REG_MASK_COUNT; a++) begin
      if (!is_counter(a)) continue;
      reg_read(7'(a), data);
      reg_model[a] = data;
    end
    clear_run_counts();
  endtask

  task automatic check_counters();
    logic [15:0] data;
    reg_read(REG_REPLAY_COUNT, data);
    if (reg_known[REG_REPLAY_COUNT] && data != 16'(int'(reg_model[REG_REPLAY_COUNT]) + replays_started)) begin
      fail($sformatf("REPLAY_COUNT %0d, the host port showed %0d replays", data, replays_started));
    end
    reg_read(REG_ABORT_COUNT, data);
    if (reg_known[REG_ABORT_COUNT] && data != 16'(int'(reg_model[REG_ABORT_COUNT]) + replays_aborted)) begin
      fail($sformatf("ABORT_COUNT %0d, the host port showed %0d aborted records", data, replays_aborted));
    end
  endtask

  task automatic show_counters();
    logic [15:0] values [7];
    for (int n = 0; n < 6; n++) begin
      reg_read(7'(REG_DETECT_COUNT + n), values[n]);
    end
    reg_read(REG_MASK_COUNT, values[6]);
    $display("SUMMARY counters: detect %0d, merge %0d, drop_full %0d, drop_old %0d, replay %0d, abort %0d, mask %0d",
             values[0], values[1], values[2], values[3], values[4], values[5], values[6]);
  endtask

  task automatic finish_run();
    if (!in_reset && !finished) begin
      show_counters();
    end
    finished = 1'b1;
    $display("SUMMARY %s: records %0d, replays %0d (%0d complete, %0d aborted), host words %0d (%0d idle), samples %0d checked against the model, %0d unchecked",
             test_name, records, replays_started, replays_completed, replays_aborted, host_words, idle_words,
             checked_samples, unchecked_samples);
    $display("SUMMARY live index checked after %0d lane starts", epoch_checks);
    if (start_offset_min <= start_offset_max) begin
      $display("SUMMARY sync start offsets %0d to %0d ADC samples", start_offset_min, start_offset_max);
    end
    if (u_spi.idle_errors > 0) begin
      fail($sformatf("spi_miso not 0 while spi_cs_n was high, %0d times", u_spi.idle_errors));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  // packet outcomes a run expects
  localparam int EXPECT_ONE = 0;
  localparam int EXPECT_NONE = 1;
  localparam int EXPECT_ABORT = 2;
  localparam int EXPECT_ANY = 3;
  int pkt_expect [MAX_PACKETS];

  task automatic expect_from_flags();
    for (int p = 0; p < packets; p++) begin
      pkt_expect[p] = (pkt_flags[p] & FLAG_DROP) != 0 ? EXPECT_NONE : EXPECT_ONE;
      if ((pkt_flags[p] & FLAG_ANY) != 0) pkt_expect[p] = EXPECT_ANY;
    end
  endtask

  task automatic check_outcomes(input bit need_done);
    for (int p = 0; p < packets; p++) begin
      if (pkt_round[p] < 0) continue;
      case (pkt_expect[p])
        EXPECT_ONE: begin
          if (pkt_replays[p] != 1) begin
            fail($sformatf("packet %0d (sync at ADC sample %0d) replayed %0d times, expected once", p,
                           pkt_sync_start[p], pkt_replays[p]));
          end else if (need_done && pkt_done[p] != 1) begin
            fail($sformatf("packet %0d replay did not end with its last record", p));
          end else if (pkt_aborts[p] != 0) begin
            fail($sformatf("packet %0d replay was aborted", p));
          end
        end
        EXPECT_NONE: begin
          if (pkt_replays[p] != 0) begin
            fail($sformatf("packet %0d (sync at ADC sample %0d) replayed %0d times, expected none", p,
                           pkt_sync_start[p], pkt_replays[p]));
          end
        end
        EXPECT_ABORT: begin
          if (pkt_replays[p] != 1 || pkt_aborts[p] != 1) begin
            fail($sformatf("packet %0d: %0d replays, %0d aborted, expected one aborted replay", p,
                           pkt_replays[p], pkt_aborts[p]));
          end
        end
        default: begin
          if (pkt_replays[p] > 1) begin
            fail($sformatf("packet %0d replayed %0d times", p, pkt_replays[p]));
          end
        end
      endcase
    end
  endtask

  function automatic bit any_active();
    for (int s = 0; s < 4; s++) begin
      if (s_active[s]) return 1'b1;
    end
    return 1'b0;
  endfunction

  // wait for the file to play out and every replay to end
  task automatic wait_quiet(input real limit_ns);
    real deadline;
    longint seen;
    deadline = $realtime + limit_ns;
    while (!(u_adc0.index >= case_samples || $realtime > deadline)) @(posedge core_clk);
    forever begin
      seen = busy_words;
      #(4000.0);
      if (busy_words == seen && !any_active()) begin
        break;
      end
      if ($realtime > deadline) begin
        fail("replays still running at the end of the run");
        break;
      end
    end
  endtask

  // MASK_COUNT is cleared only where a mask is set, so that the runs without a mask keep their
  // timing against the ADC clocks
  task automatic zero_counters();
    for (int a = REG_DETECT_COUNT; a <= REG_ABORT_COUNT; a++) begin
      reg_write(7'(a), 16'h0000);
    end
  endtask

  task automatic clear_run_counts();
    replays_started = 0;
    replays_aborted = 0;
  endtask

  // reset, registers and capture on, with only idle words on the port until then
  task automatic bring_up(input string name, input int replays, input int window = 4,
                          input logic [47:0] mask = '0);
    if (name != case_name) begin
      load_case(name);
    end
    expect_from_flags();
    chip_reset();
    rx_flush = 1'b0;
    rx_idle_only = 1'b1;
    xcheck_after(100.0);
    configure(case_pattern, case_length, case_threshold, window, replays);
    zero_counters();
    mask_held = mask;
    if (mask != '0) write_mask(mask);
    clear_run_counts();
    rx_idle_only = 1'b0;
    control(1'b1);
    epoch_start(3'b111);
  endtask

  task automatic expect_status(input bit capture, input string what);
    logic [15:0] data;
    reg_read(REG_STATUS, data);
    if (data[0] !== capture) begin
      fail($sformatf("STATUS 0x%04h %s: capture_active should be %0d", data, what, capture));
    end
    if (capture && data[4:2] !== 3'b111) begin
      fail($sformatf("STATUS 0x%04h %s: every lane should be alive", data, what));
    end
    if (data[7:5] !== 3'b000) begin
      fail($sformatf("STATUS 0x%04h %s: lane overflow", data, what));
    end
  endtask

  // capture off and wait for the drain
  task automatic capture_off(input real limit_ns = 20000.0, input bit write = 1'b1);
    logic [15:0] data;
    real deadline;
    deadline = $realtime + limit_ns;
    if (write) control(1'b0);
    forever begin
      reg_read(REG_STATUS, data);
      if (data[0] === 1'b0 && data[1] === 1'b0) break;
      if ($realtime > deadline) begin
        fail($sformatf("capture still active %0.0f ns after it was disabled (STATUS 0x%04h)", limit_ns, data));
        break;
      end
    end
  endtask

  // spi
  task automatic run_spi();
    int replays_before;
    logic [15:0] data;
    logic [15:0] values [4];
    watchdog_ns = 2500000.0;
    load_case("chan");
    chip_reset();
    rx_flush = 1'b0;
    rx_idle_only = 1'b1;
    xcheck_after(100.0);

    // reset values
    for (int a = 0; a <= REG_LAST; a++) begin
      reg_check(7'(a), "after reset");
    end
    reg_expect(REG_STATUS, 16'h0000, 16'h00E3, "after reset");
    reg_check(7'h40, "after reset");
    reg_check(7'h7F, "after reset");

    // read and write every register
    values[0] = 16'hA5C3;
    values[1] = 16'h5A3C;
    values[2] = 16'hFFFF;
    values[3] = 16'h0000;
    for (int v = 0; v < 4; v++) begin
      for (int a = 0; a <= REG_LAST; a++) begin
        if (a == REG_CONTROL || a == REG_REPLAY_LENGTH && values[v] == 16'h0) continue;
        reg_write(7'(a), values[v]);
      end
      for (int a = 0; a <= REG_LAST; a++) begin
        if (a == REG_STATUS) continue;
        reg_check(7'(a), $sformatf("after writing 0x%04h", values[v]));
      end
    end
    reg_write(REG_CONTROL, 16'h001C);
    reg_check(REG_CONTROL, "lane resets");
    reg_write(REG_CONTROL, 16'h0002);
    reg_check(REG_CONTROL, "core reset");
    reg_write(REG_CONTROL, 16'hFFE0);
    reg_check(REG_CONTROL, "upper bits");

    // clamped fields
    reg_write(REG_SYNC_LENGTH, 16'd3);
    reg_check(REG_SYNC_LENGTH, "clamped up");
    reg_write(REG_SYNC_LENGTH, 16'd30);
    reg_check(REG_SYNC_LENGTH, "clamped down");
    reg_write(REG_SYNC_LENGTH, 16'd17);
    reg_check(REG_SYNC_LENGTH, "in range");
    reg_write(REG_MERGE_WINDOW, 16'd7);
    reg_check(REG_MERGE_WINDOW, "clamped down");
    reg_write(REG_MERGE_WINDOW, 16'd2);
    reg_check(REG_MERGE_WINDOW, "in range");
    reg_write(REG_REPLAY_LENGTH, 16'd0);
    reg_read(REG_REPLAY_LENGTH, data);
    if (data != 16'd0 && data != 16'd1) begin
      fail($sformatf("REPLAY_LENGTH written 0 reads 0x%04h", data));
    end
    note($sformatf("REPLAY_LENGTH written 0 reads %0d", data));
    reg_model[REG_REPLAY_LENGTH] = data;

    // frames cut short by spi_cs_n write nothing
    reg_write(REG_PATTERN_LO, 16'h1357);
    for (int bits = 1; bits < 24; bits += 3) begin
      u_spi.frame(1'b0, REG_PATTERN_LO, 16'hBEEF, data, bits);
    end
    u_spi.frame(1'b0, REG_PATTERN_LO, 16'hBEEF, data, 23);
    reg_check(REG_PATTERN_LO, "after aborted writes");
    u_spi.frame(1'b1, REG_PATTERN_LO, 16'h0000, data, 12);
    reg_write(REG_MERGE_WINDOW, 16'd1);
    for (int a = 0; a <= REG_LAST; a++) begin
      reg_check(7'(a), "after aborted frames");
    end

    // clocks after the last bit are ignored
    reg_write(REG_PATTERN_LO, 16'h3C5A, 7);
    reg_check(REG_PATTERN_LO, "after a write frame with trailing clocks");
    reg_read(REG_PATTERN_LO, data, 5);
    if (data !== 16'h3C5A) begin
      fail($sformatf("a read frame with trailing clocks gave 0x%04h", data));
    end

    // no second write when spi_cs_n rises, even with back-to-back frames
    reg_write(REG_PATTERN_HI, 16'h0042);
    reg_write(REG_THRESHOLD, 16'd19);
    reg_read(REG_ID, data);
    reg_write(REG_PATTERN_LO, 16'h2468);
    #(3000.0);
    for (int a = 0; a <= REG_LAST; a++) begin
      reg_check(7'(a), "after back-to-back frames");
    end

    mask_registers();
    mask_silent();

    // counters under traffic
    expect_from_flags();
    configure(case_pattern, case_length, case_threshold, 4, 64);
    zero_counters();
    reg_write(REG_DETECT_COUNT, 16'hFFF0);
    reg_write(REG_MERGE_COUNT, 16'hFFF0);
    rx_idle_only = 1'b0;
    control(1'b1);
    play_all();
    wait_samples(10 * 32);
    expect_status(1'b1, "with capture on");
    wait_samples(40 * 32);
    reg_read(REG_DETECT_COUNT, data);
    if (data < 16'hFFF2) begin
      fail($sformatf("DETECT_COUNT 0x%04h after the first packets, expected at least 0xFFF2", data));
    end

    // a counter written between the two groups of packets counts on from the written value
    reg_write(REG_REPLAY_COUNT, 16'd100);
    replays_before = replays_started;
    wait_quiet(200000.0);
    reg_read(REG_REPLAY_COUNT, data);
    if (data != 16'(100 + replays_started - replays_before) &&
        data != 16'(99 + replays_started - replays_before)) begin
      fail($sformatf("REPLAY_COUNT %0d after being written 100 with %0d replays since", data,
                     replays_started - replays_before));
    end
    reg_model[REG_REPLAY_COUNT] = data - 16'(replays_started);
    reg_expect(REG_MERGE_COUNT, 16'hFFFF, 16'hFFFF, "saturated");
    reg_expect(REG_ABORT_COUNT, 16'h0000, 16'hFFFF, "no aborts");
    reg_expect(REG_DROP_OLD_COUNT, 16'h0000, 16'hFFFF, "no drops");
    reg_expect(REG_DROP_FULL_COUNT, 16'h0000, 16'hFFFF, "no drops");
    reg_expect(REG_ID, CHIP_ID, 16'hFFFF, "under traffic");
    check_outcomes(1'b1);
    check_slots_idle();

    // a stalled core clock overflows every lane FIFO, and the sticky bits clear one lane at a time
    core_clk_stall = 1'b1;
    #(1000.0);
    core_clk_stall = 1'b0;
    #(2000.0);
    reg_expect(REG_STATUS, 16'h00E0, 16'h00E0, "after the FIFOs overflowed");
    reg_write(REG_OVERFLOW_CLEAR, 16'h0002);
    reg_expect(REG_STATUS, 16'h00A0, 16'h00E0, "after clearing lane 1's overflow");
    reg_write(REG_OVERFLOW_CLEAR, 16'h0005);
    reg_expect(REG_STATUS, 16'h0000, 16'h00E0, "after clearing every overflow");
    reg_check(REG_OVERFLOW_CLEAR, "reads 0");
    capture_off();
    expect_status(1'b0, "after capture off");
    if (u_spi.frames < 100) begin
      fail("spi run made too few frames");
    end
  endtask

  // host port framing
  task automatic run_host();
    watchdog_ns = 400000.0;
    bring_up("chan", 100);
    #(2000.0);
    if (idle_words < 20) begin
      fail($sformatf("only %0d idle words before traffic", idle_words));
    end
    play_all();
    wait_quiet(200000.0);
    check_outcomes(1'b1);
    check_slots_idle();
    check_counters();
    check_detections();
    expect_status(1'b1, "after traffic");
    rx_idle_only = 1'b1;
    #(3000.0);
    rx_idle_only = 1'b0;
    if (records == 0 || sample_words == 0) begin
      fail("no records reached the host port");
    end
    for (int lane = 0; lane < 3; lane++) begin
      if (!align_valid[lane]) begin
        fail($sformatf("lane %0d replays were never compared with the model", lane));
      end
    end
    if (unchecked_samples > 0) begin
      fail($sformatf("%0d replayed samples lay outside the model's frames", unchecked_samples));
    end
  endtask

  // one more case from reset, with its outcomes, counters and, where every lane has bins, detections
  task automatic run_case(input string name, input int replays, input int window = 4);
    abort_lanes = 3'b000;
    bring_up(name, replays, window);
    play_all();
    wait_quiet(200000.0);
    check_outcomes(1'b1);
    check_slots_idle();
    check_counters();
    if (bins_count > 0 && bins_mask == 7) begin
      check_detections();
    end
  endtask

  // channelizer against the model
  task automatic run_channelizer();
    watchdog_ns = 900000.0;
    bring_up("chan", 128);
    play_all();
    wait_quiet(200000.0);
    check_outcomes(1'b1);
    check_slots_idle();
    check_counters();
    check_detections();
    for (int lane = 0; lane < 3; lane++) begin
      if (!align_valid[lane]) begin
        fail($sformatf("lane %0d replays were never compared with the model", lane));
      end
    end
    if (checked_samples < 6 * 128) begin
      fail($sformatf("only %0d replayed samples were compared with the model", checked_samples));
    end
    if (unchecked_samples > 0) begin
      fail($sformatf("%0d replayed samples lay outside the model's frames", unchecked_samples));
    end

    // detections of bin 7 counted against the model, and a packet on a Nyquist alias beside one
    // of the next lane
    run_case("tune", 64);
    run_case("alias", 64);

    // masks before capture and in mid-traffic
    run_mask_case();
  endtask

  // idle: capture disabled, clocks and ADC data running
  task automatic run_idle();
    longint busy_before;
    watchdog_ns = 300000.0;
    load_case("work");
    chip_reset();
    rx_flush = 1'b0;
    rx_idle_only = 1'b1;
    xcheck_after(100.0);
    configure(case_pattern, case_length, case_threshold, 4, 256);
    play_all();
    #(5000.0);
    busy_before = busy_words;
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    #(40000.0);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    expect_status(1'b0, "while idle");
    reg_expect(REG_REPLAY_COUNT, 16'h0000, 16'hFFFF, "while idle");
    reg_expect(REG_DETECT_COUNT, 16'h0000, 16'hFFFF, "while idle");
    if (busy_words != busy_before || records != 0) begin
      fail("host port left the idle word while capture was disabled");
    end
    if (idle_words < 1000) begin
      fail($sformatf("only %0d idle words in the idle run", idle_words));
    end

    // in test_mode the host clocks are core_clk, and spi_cs_n does not reset the shift logic
    xcheck = 1'b0;
    u_spi.idle_check = 1'b0;
    rx_flush = 1'b1;
    test_mode = 1'b1;
    #(20.0 * period_ns);
    host_edges = 0;
    #(40.0 * period_ns);
    if (host_edges < 38 || host_edges > 42) begin
      fail($sformatf("host_clk_out rose %0d times in 40 core_clk cycles of test_mode", host_edges));
    end

    // a reset in test_mode clears the data pairs, and only host_clk can bring the idle word back
    rst_n = 1'b0;
    #(4.0 * period_ns);
    if (host_d !== 8'h00) begin
      fail($sformatf("host_d %h during rst_n in test_mode", host_d));
    end
    rst_n = 1'b1;
    #(40.0 * period_ns);
    for (int n = 0; n < 20; n++) begin
      @(posedge core_clk);
      if (host_d !== 8'hFF) begin
        fail($sformatf("host_d %h after rst_n in test_mode, expected the idle word", host_d));
        break;
      end
    end
    test_mode = 1'b0;
    chip_reset();
    rx_flush = 1'b0;
    rx_idle_only = 1'b1;
    xcheck_after(100.0);
    reg_check(REG_ID, "after test_mode");
    #(2000.0);
  endtask


  longint core_cycles = 0;
  always @(posedge core_clk) core_cycles++;

  // sustained traffic and replay speed
  int max_active = 0;

  always @(posedge core_clk) begin
    int active;
    active = 0;
    for (int s = 0; s < 4; s++) begin
      if (s_active[s]) active++;
    end
    if (active > max_active) max_active = active;
  end

  // the workload run's figure is the lower of its rounds and of the staggered arrangements
  real workload_speed = -1.0;
  real staggered_speed = -1.0;

  task automatic run_workload();
    longint cycles_start;
    watchdog_ns = 800000.0;
    bring_up("work", 256);
    play_all();
    wait_samples(30 * 32);
    $display("FIGURE activity_start_ns %0d", longint'($realtime));
    cycles_start = core_cycles;
    wait_samples(290 * 32);
    $display("FIGURE activity_end_ns %0d", longint'($realtime));
    $display("FIGURE cycles %0d", core_cycles - cycles_start);
    expect_status(1'b1, "under load");

    // capture off in mid-record
    while (!(rx_state == 2 && any_active())) @(posedge core_clk);
    abort_lanes = 3'b111;
    for (int p = 0; p < packets; p++) begin
      if (pkt_done[p] == 0) pkt_expect[p] = EXPECT_ANY;
    end
    control(1'b0);
    event_effect(3'b111, EVENT_CAPTURE);
    capture_off(20000.0, 1'b0);
    #(3000.0);
    check_slots_idle();
    check_outcomes(1'b1);
    check_counters();
    if (max_active < 4) begin
      fail($sformatf("at most %0d replays ran at once, the workload needs four", max_active));
    end
    for (int slot = 0; slot < 4; slot++) begin
      if (slot_speed_frames[slot] > 0) begin
        note($sformatf("slot %0d: %0d samples in %0d frames of catch-up, speed %0.3f", slot,
                       slot_speed_samples[slot], slot_speed_frames[slot],
                       real'(slot_speed_samples[slot]) / real'(slot_speed_frames[slot])));
      end
    end
    begin
      int samples;
      int frames;
      samples = 0;
      frames = 0;
      for (int slot = 0; slot < 4; slot++) begin
        samples += slot_speed_samples[slot];
        frames += slot_speed_frames[slot];
      end
      if (frames > 0) begin
        note($sformatf("all slots: %0d samples in %0d frames of catch-up, speed %0.3f", samples, frames,
                       real'(samples) / real'(frames)));
      end
    end
    if (slowest_slot() < 0.0) begin
      fail("no replay caught up, so the replay speed is unknown");
    end else begin
      workload_speed = slowest_slot();
      note($sformatf("replay speed of the workload rounds %0.2f", workload_speed));
    end
  endtask


  // merging and the same-packet rule
  task automatic run_merge();
    logic [15:0] data;
    watchdog_ns = 1500000.0;

    // merging: Nyquist alias, edge channel, bins 8, 6 and 7 of one packet
    bring_up("merge", 128);
    play_all();
    wait_samples(80 * 32);
    for (int p = 0; p < packets; p++) begin
      if (p != 3 && p != 4 && pkt_replays[p] == 1 && pkt_done[p] == 0) begin
        fail($sformatf("packet %0d replay did not finish", p));
      end
    end
    check_slots_idle();
    reg_read(REG_MERGE_COUNT, data);
    if (data == 16'h0) begin
      fail("MERGE_COUNT stayed 0 although packets were seen in several bins");
    end
    note($sformatf("MERGE_COUNT %0d", data));

    // the same bin 150 us later, while the first replay still runs
    capture_off();
    reg_write(REG_REPLAY_LENGTH, 16'd800);
    control(1'b1);
    epoch_start(3'b111);
    while (!(pkt_replays[4] > 0 || u_adc0.index >= case_samples)) @(posedge core_clk);
    if (pkt_replays[3] != 1) begin
      fail("the first packet in bin 5 was not replayed, so the same-bin rule went untested");
    end else if (pkt_replays[4] == 0) begin
      fail("the second packet in bin 5 was not replayed");
    end else if (pkt_done[3] != 0 || pkt_aborts[3] != 0) begin
      fail("the first packet's replay had ended before the second packet came, so the rule went untested");
    end
    #(2000.0);
    abort_lanes = 3'b111;
    control(1'b0);
    event_effect(3'b111, EVENT_CAPTURE);
    capture_off(20000.0, 1'b0);
    #(3000.0);
    check_slots_idle();
    check_outcomes(1'b0);

    // seven packets hold seven entries open together, and each opens exactly one
    abort_lanes = 3'b000;
    bring_up("burst", 8);
    play_all();
    wait_quiet(100000.0);
    check_outcomes(1'b1);
    check_slots_idle();
    check_counters();
    reg_expect(REG_DETECT_COUNT, 16'(packets), 16'hFFFF, "with one entry for each packet of the burst");
    reg_expect(REG_DROP_FULL_COUNT, 16'd0, 16'hFFFF, "after the burst");
    reg_expect(REG_DROP_OLD_COUNT, 16'd0, 16'hFFFF, "after the burst");

    // the seventh entry opened by an edge packet
    run_case("edge", 8);
    reg_expect(REG_DETECT_COUNT, 16'(packets), 16'hFFFF, "with one entry for each packet of the edge case");

    // packet pairs whose detections reach the queue together, each packet in one entry
    run_case("pairs", 8);
    reg_expect(REG_DETECT_COUNT, 16'(packets), 16'hFFFF, "with one entry for each packet of the pairs");

    // two packets of one lane in entries 0 and 3 that a detection between them merges
    run_case("bridge", 256);
    if (pkt_replays[3] + pkt_replays[4] != 1) begin
      fail($sformatf("the packets in bins 6 and 9 were replayed %0d and %0d times, expected once together",
                     pkt_replays[3], pkt_replays[4]));
    end

    // a packet at 16 MHz whose first detection lies in bin 0
    run_nyquist_lead();
  endtask

  // ring limits
  task automatic run_ring();
    logic [15:0] data;
    int flood_first;
    int flood_sync_end;
    int flood_replays;
    watchdog_ns = 600000.0;
    bring_up("ring", 300);
    play_all();
    while (!(pkt_replays[1] > 0 || u_adc0.index >= case_samples)) @(posedge core_clk);
    if (pkt_replays[1] == 0) begin
      fail("the packet whose ring index wraps onto the running replay was not replayed");
    end else begin
      if (pkt_done[0] != 0) begin
        fail("the first replay had ended before the wrapped packet came, so the wrap went untested");
      end
      if (modulo(pkt_start_index[1] - pkt_start_index[0], 128) > 2 &&
          modulo(pkt_start_index[0] - pkt_start_index[1], 128) > 2) begin
        fail($sformatf("the two replays start at ring indices %0d and %0d, not on one index",
                       pkt_start_index[0], pkt_start_index[1]));
      end
    end

    // the late grant is dropped before the twelve packets come
    flood_first = packets;
    for (int p = packets - 1; p >= 0; p--) begin
      if ((pkt_flags[p] & FLAG_ANY) != 0) flood_first = p;
    end
    flood_sync_end = flood_first < packets ? pkt_sync_end[flood_first] : case_samples;
    wait_samples(flood_sync_end - 8 * 32);
    check_slots_idle();
    reg_expect(REG_DROP_OLD_COUNT, 16'd1, 16'hFFFF, "for the late grant");
    reg_expect(REG_DROP_FULL_COUNT, 16'd0, 16'hFFFF, "before the twelve packets");

    // twelve packets for eight entries and four slots, so entries run out and the four that wait age out
    wait_samples(flood_sync_end + 40 * 32);
    flood_replays = 0;
    for (int p = flood_first; p < packets; p++) begin
      flood_replays += pkt_replays[p];
    end
    if (flood_replays != 4) begin
      fail($sformatf("%0d of the twelve packets replayed, expected one in each of the four slots",
                     flood_replays));
    end
    reg_read(REG_DROP_FULL_COUNT, data);
    if (data == 16'd0) begin
      fail("DROP_FULL_COUNT stayed 0 with twelve packets for eight entries");
    end
    note($sformatf("DROP_FULL_COUNT %0d", data));
    reg_expect(REG_DROP_OLD_COUNT, 16'd5, 16'hFFFF, "after four waiting entries aged out");
    abort_lanes = 3'b111;
    control(1'b0);
    event_effect(3'b111, EVENT_CAPTURE);
    capture_off(20000.0, 1'b0);
    #(3000.0);
    check_slots_idle();
    check_outcomes(1'b0);
    check_counters();

    // the age limits of a waiting entry and of a first record, each met in its cycle
    run_ring_limits();
  endtask

  // ADC clocks 2.9% fast with 45% and 55% duty
  task automatic run_adc_margin();
    watchdog_ns = 700000.0;
    u_adc0.period_ps = 30369;
    u_adc1.period_ps = 30369;
    u_adc2.period_ps = 30369;
    u_adc0.high_permille = 450;
    u_adc1.high_permille = 550;
    u_adc2.high_permille = 450;
    bring_up("chan", 128);
    play_all();
    wait_quiet(200000.0);
    check_outcomes(1'b1);
    check_detections();
    expect_status(1'b1, "fast ADC clocks, first pass");
    counters_baseline();

    // second pass with the duty turned round
    u_adc0.high_permille = 550;
    u_adc1.high_permille = 450;
    u_adc2.high_permille = 550;
    for (int p = 0; p < packets; p++) begin
      pkt_replays[p] = 0;
      pkt_done[p] = 0;
      pkt_aborts[p] = 0;
    end
    play_all();
    wait_quiet(200000.0);
    check_outcomes(1'b1);
    check_slots_idle();
    check_counters();
    check_detections();
    expect_status(1'b1, "fast ADC clocks, second pass");
    reg_expect(REG_DROP_OLD_COUNT, 16'h0000, 16'hFFFF, "nothing lost");
    reg_expect(REG_DROP_FULL_COUNT, 16'h0000, 16'hFFFF, "nothing lost");
    if (unchecked_samples > 0) begin
      fail($sformatf("%0d replayed samples lay outside the model's frames", unchecked_samples));
    end
    for (int lane = 0; lane < 3; lane++) begin
      if (!align_valid[lane]) begin
        fail($sformatf("lane %0d replays were never compared with the model", lane));
      end
    end
  endtask

  // reset events in mid-traffic
  int event_begin_index [3];
  int event_end_index [3];
  int abort_due [4];

  task automatic event_begin(input logic [2:0] lanes, input int kind, input string what);
    int in_flight;
    for (int lane = 0; lane < 3; lane++) begin
      event_begin_index[lane] = lane_index(lane);
    end
    in_flight = 0;
    for (int s = 0; s < 4; s++) begin
      abort_due[s] = 0;
      if (s_active[s] && lanes[s_bin[s] / 16]) in_flight++;
    end
    note($sformatf("%s with %0d replays in flight", what, in_flight));
    if (in_flight == 0 && kind != EVENT_CHIP) begin
      fail($sformatf("%s found no replay in flight, so its effect on replays went untested", what));
    end
    if (kind <= EVENT_CAPTURE) begin
      abort_lanes |= lanes;
    end else begin
      rx_flush = 1'b1;
      rx_state = 0;
    end
  endtask

  // the reset or stop has just ended
  task automatic event_release(input logic [2:0] lanes = 3'b111, input bit restart = 1'b1);
    for (int lane = 0; lane < 3; lane++) begin
      event_end_index[lane] = lane_index(lane);
    end
    drain_window = 1'b0;
    if (restart) epoch_start(lanes);
  endtask

  // replays running once the event has taken effect must end with an aborted record, and a core
  // or chip reset ends them at once
  task automatic event_effect(input logic [2:0] lanes, input int kind);
    for (int s = 0; s < 4; s++) begin
      if (s_active[s] && lanes[s_bin[s] / 16]) begin
        if (kind <= EVENT_CAPTURE) abort_due[s] = s_serial[s];
        if (s_packet[s] >= 0) begin
          pkt_expect[s_packet[s]] = kind <= EVENT_CAPTURE ? EXPECT_ABORT : EXPECT_ANY;
        end
      end
    end
    if (kind == EVENT_CAPTURE) begin
      drain_window = 1'b1;
    end
    if (kind > EVENT_CAPTURE) begin
      slots_clear();
    end
  endtask

  task automatic event_end(input logic [2:0] lanes, input int kind, input string what);
    int lane;
    int begin_index;
    int end_index;
    for (int p = 0; p < packets; p++) begin
      if ((pkt_lanes[p] & lanes) == 0 || pkt_replays[p] != 0) continue;
      lane = 0;
      while (!pkt_lanes[p][lane]) lane++;
      begin_index = event_begin_index[lane];
      end_index = event_end_index[lane];
      if (pkt_sync_end[p] + 96 <= begin_index) begin
        pkt_expect[p] = EXPECT_ANY;
      end else if (pkt_sync_start[p] + 96 < end_index) begin
        pkt_expect[p] = kind == EVENT_STOP ? EXPECT_ANY : EXPECT_NONE;
      end else if (pkt_sync_start[p] < end_index + 320) begin
        pkt_expect[p] = EXPECT_ANY;
      end
    end
    for (int l = 0; l < 3; l++) begin
      if (lanes[l]) lane_live_valid[l] = 1'b0;
    end
    if (kind > EVENT_CAPTURE) begin
      slots_clear();
      for (int l = 0; l < 3; l++) begin
        align_valid[l] = 1'b0;
      end
    end
    fork
      begin
        #(8000.0);
        for (int s = 0; s < 4; s++) begin
          if (abort_due[s] != 0 && s_active[s] && s_serial[s] == abort_due[s]) begin
            fail($sformatf("slot %0d (bin %0d) still replays 8 us after %s", s, s_bin[s], what));
          end
          abort_due[s] = 0;
        end
        abort_lanes &= ~lanes;
      end
    join_none
  endtask

  // wait for a replay of the given lanes in mid-record, no earlier than a file time
  task automatic wait_in_flight(input logic [2:0] lanes, input int from_us, input string what);
    real deadline;
    bit found;
    wait_samples(from_us * 32);
    deadline = $realtime + 60000.0;
    found = 1'b0;
    while (!found && $realtime < deadline) begin
      @(posedge core_clk);
      for (int s = 0; s < 4; s++) begin
        if (s_active[s] && lanes[s_bin[s] / 16] && s_sent[s] > 0) found = 1'b1;
      end
    end
    if (!found) begin
      note($sformatf("%s: no replay of lanes %b in flight within 60 us", what, lanes));
    end
    deadline = $realtime + 10000.0;
    while (rx_state != 2 && $realtime < deadline) @(posedge core_clk);
  endtask

  task automatic run_resets();
    logic [15:0] data;
    watchdog_ns = 900000.0;
    bring_up("resets", 200);
    play_all();

    // chip reset in mid-record, then a write in the first spi_clk cycle after it
    wait_in_flight(3'b111, 40, "rst_n");
    event_begin(3'b111, EVENT_CHIP, "rst_n");
    in_reset = 1'b1;
    xcheck = 1'b0;
    rst_n = 1'b0;
    event_effect(3'b111, EVENT_CHIP);
    #(1000.0);
    rst_n = 1'b1;
    in_reset = 1'b0;
    reg_reset_model();
    xcheck_after(50.0);
    rx_flush = 1'b0;
    rx_idle_only = 1'b1;
    reg_write(REG_PATTERN_LO, case_pattern[15:0]);
    reg_check(REG_PATTERN_LO, "written in the first cycle after rst_n");
    reg_check(REG_SYNC_LENGTH, "after rst_n");
    reg_check(REG_DETECT_COUNT, "after rst_n");
    reg_write(REG_PATTERN_HI, {8'h0, case_pattern[23:16]});
    reg_write(REG_REPLAY_LENGTH, 16'd200);
    clear_run_counts();
    control(1'b1);
    event_release();
    event_end(3'b111, EVENT_CHIP, "rst_n");
    #(5000.0);
    rx_idle_only = 1'b0;

    // lane resets, each alone
    lane_reset_event(1, 0);
    lane_reset_event(2, 0);
    lane_reset_event(0, 0);

    // core reset in mid-record
    wait_in_flight(3'b111, 0, "core reset");
    event_begin(3'b111, EVENT_CORE, "core reset");
    control(1'b1, 1'b1);
    event_effect(3'b111, EVENT_CORE);
    #(2000.0);
    control(1'b1, 1'b0);
    event_release();
    reg_check(REG_CONTROL, "in the first frame after the core reset");
    event_end(3'b111, EVENT_CORE, "core reset");
    rx_flush = 1'b0;
    rx_idle_only = 1'b1;
    #(8000.0);
    rx_idle_only = 1'b0;

    // ADC clock stopped for longer than two frame periods
    wait_in_flight(3'b010, 0, "adc_clk1 stopped");
    event_begin(3'b010, EVENT_STOP, "adc_clk1 stopped");
    u_adc1.running = 1'b0;
    event_effect(3'b010, EVENT_STOP);
    // lane_alive falls 68 cycles after the lane's last frame, which can leave the channelizer up to
    // about 1.2 us after the clock stops, and the abort can come sooner than that
    #(1500.0);
    reg_expect(REG_STATUS, 16'h0014, 16'h001C, "with adc_clk1 stopped");
    #(1000.0);
    u_adc1.running = 1'b1;
    event_release(3'b010, 1'b0);
    event_end(3'b010, EVENT_STOP, "adc_clk1 stopped");
    align_valid[1] = 1'b0;

    // capture off in mid-record, then on again
    wait_in_flight(3'b111, 0, "capture off");
    event_begin(3'b111, EVENT_CAPTURE, "capture off");
    control(1'b0);
    event_effect(3'b111, EVENT_CAPTURE);
    capture_off(20000.0, 1'b0);
    rx_idle_only = 1'b1;
    #(2000.0);
    rx_idle_only = 1'b0;
    control(1'b1);
    event_release();
    reg_check(REG_CONTROL, "in the first frame after capture on");
    event_end(3'b111, EVENT_CAPTURE, "capture off");

    // spi_cs_n cuts a frame, the next frame follows at once
    u_spi.frame(1'b0, REG_PATTERN_LO, 16'hDEAD, data, 20);
    reg_check(REG_PATTERN_LO, "after a frame cut by spi_cs_n");
    for (int a = 0; a <= REG_LAST; a++) begin
      if (a != REG_STATUS && !is_counter(a)) begin
        reg_check(7'(a), "after a frame cut by spi_cs_n");
      end
    end

    wait_quiet(200000.0);
    check_outcomes(1'b1);
    check_slots_idle();
    expect_status(1'b1, "after the resets");
  endtask

  task automatic lane_reset_event(input int lane, input int from_us);
    logic [2:0] lanes;
    lanes = 3'(1 << lane);
    wait_in_flight(lanes, from_us, $sformatf("lane %0d reset", lane));
    event_begin(lanes, EVENT_LANE, $sformatf("lane %0d reset", lane));
    reset_watch[lane] = 1'b1;
    reset_held[lane] = 1'b1;
    control(1'b1, 1'b0, lanes);
    event_effect(lanes, EVENT_LANE);
    #(1000.0);
    control(1'b1, 1'b0, 3'b000);
    event_release(lanes);
    reset_held[lane] = 1'b0;
    reg_check(REG_CONTROL, "in the first frame after the lane reset");
    event_end(lanes, EVENT_LANE, $sformatf("lane %0d reset", lane));
    align_valid[lane] = 1'b0;
  endtask

`include "tb/crx_tb_reset_cases.svh"
`include "tb/crx_tb_twin_lanes.svh"
`include "tb/crx_tb_adc_pause.svh"
`include "tb/crx_tb_entries.svh"
`include "tb/crx_tb_stop_lengths.svh"
`include "tb/crx_tb_lane_stops.svh"
`include "tb/crx_tb_ring_limits.svh"
`include "tb/crx_tb_nyquist.svh"
`include "tb/crx_tb_test_capture.svh"
`include "tb/crx_tb_mask.svh"
`include "tb/crx_tb_stagger.svh"
`include "tb/crx_tb_sync_start.svh"
`include "tb/crx_tb_sync_first.svh"
`include "tb/crx_tb_reset_live.svh"

  // Each run starts from an initial block of its own. The simulator then compiles the runs as
  // separate routines, which takes minutes instead of most of an hour for one routine of all runs.
  bit run_started;
  bit run_ended;

  initial begin
    wait (run_started);
    if (test_name == "spi") begin
      run_spi();
      run_ended = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "host") begin
      run_host();
      run_ended = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "channelizer") begin
      watchdog_extra_ns = 4000000.0 + 2500000.0 + 3000.0;
      run_channelizer();
      restart_as_at_time_zero("sync_start");
      run_sync_start();
      restart_as_at_time_zero("sync_first");
      run_sync_first();
      run_ended = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "idle") begin
      run_idle();
      run_ended = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      watchdog_extra_ns = 2500000.0 + 1500.0;
      run_workload();
      restart_as_at_time_zero("staggered");
      run_staggered();
      if (workload_speed >= 0.0 && staggered_speed >= 0.0) begin
        $display("FIGURE replay_speed %0.2f", workload_speed < staggered_speed ? workload_speed : staggered_speed);
      end
      run_ended = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "merge") begin
      run_merge();
      run_ended = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "ring") begin
      run_ring();
      run_ended = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "resets") begin
      watchdog_extra_ns = 1500000.0 + 1500.0;
      run_resets();
      restart_as_at_time_zero("reset_live");
      run_reset_live();
      run_ended = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "adc_margin") begin
      run_adc_margin();
      run_ended = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "test_mode") begin
      run_test_mode();
      run_ended = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "lane_clear") begin
      run_lane_clear();
      run_ended = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "twin_lanes") begin
      run_twin_lanes();
      run_ended = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "adc_pause") begin
      run_adc_pause();
      run_ended = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "entries") begin
      run_entries();
      run_ended = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "stop_lengths") begin
      run_stop_lengths();
      run_ended = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "staggered") begin
      run_staggered();
      run_ended = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "sync_start") begin
      run_sync_start();
      run_ended = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "sync_first") begin
      run_sync_first();
      run_ended = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_live") begin
      run_reset_live();
      run_ended = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "lane_stops") begin
      run_lane_stops();
      run_ended = 1'b1;
    end
  end

  initial begin
    $timeformat(-9, 1, "", 0);
    rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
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
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "spi";
    end

    // the ADC clocks run at unrelated phases, except in the merge run, where they share one
    if (test_name != "merge") begin
      u_adc0.start_ps = 1300;
      u_adc1.start_ps = 12100;
      u_adc2.start_ps = 22700;
    end
    // reset edges after time zero, so four-state simulation sees them
    #(10.0);
    note($sformatf("run %s, core_clk period %0.3f ns", test_name, period_ns));
    if (test_name inside {"spi", "host", "channelizer", "idle", "workload",
                          "merge", "ring", "resets", "adc_margin", "test_mode",
                          "lane_clear", "twin_lanes", "adc_pause", "entries", "stop_lengths", "lane_stops",
                          "staggered", "sync_start", "sync_first", "reset_live"}) begin
      run_started = 1'b1;
      wait (run_ended);
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end
    finish_run();
  end

endmodule
