`timescale 1ns / 1ps

module regs_tb;

  import crx_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.676 clk = ~clk;

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [6:0]  reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic [15:0] reg_rdata;
  logic        reg_ack;

  logic        capture_enable;
  logic        core_reset;
  logic [2:0]  lane_reset;
  logic [23:0] sync_pattern;
  logic [4:0]  sync_length;
  logic [4:0]  sync_threshold;
  logic [2:0]  merge_window;
  logic [15:0] replay_length;
  logic [47:0] bin_mask;
  logic [2:0]  mask_inc = '0;

  logic        capture_active = 1'b0;
  logic        draining = 1'b0;
  logic [2:0]  lane_alive = '0;
  logic [2:0]  lane_overflow = '0;
  logic [2:0]  increment [6];

  crx_regs u_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_ack        (reg_ack),
    .capture_enable (capture_enable),
    .core_reset     (core_reset),
    .lane_reset     (lane_reset),
    .sync_pattern   (sync_pattern),
    .sync_length    (sync_length),
    .sync_threshold (sync_threshold),
    .merge_window   (merge_window),
    .replay_length  (replay_length),
    .bin_mask       (bin_mask),
    .capture_active (capture_active),
    .draining       (draining),
    .lane_alive     (lane_alive),
    .lane_overflow  (lane_overflow),
    .detect_inc     (increment[0]),
    .merge_inc      (increment[1]),
    .drop_full_inc  (increment[2]),
    .drop_old_inc   (increment[3]),
    .replay_inc     (increment[4]),
    .abort_inc      (increment[5]),
    .mask_inc       (mask_inc)
  );

  int errors = 0;

  task automatic fail(string what);
    errors++;
    $display("%0t: %s", $time, what);
  endtask

  task automatic expect_value(string what, logic [31:0] seen, logic [31:0] want);
    if (seen !== want) begin
      fail($sformatf("%s is %h, expected %h", what, seen, want));
    end
  endtask

  // one request, acknowledged exactly two cycles later
  task automatic access(input logic write, input logic [6:0] addr, input logic [15:0] wdata,
                        output logic [15:0] rdata);
    logic [15:0] held;
    held = reg_rdata;
    @(negedge clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    @(negedge clk);
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 7'h55;
    reg_wdata = 16'hDEAD;
    if (reg_ack !== 1'b0) begin
      fail("acknowledge one cycle after the request");
    end
    @(negedge clk);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no acknowledge two cycles after the request to %h", addr));
    end
    if (write) begin
      expect_value("read data after a write", reg_rdata, held);
    end
    rdata = reg_rdata;
    @(negedge clk);
    if (reg_ack !== 1'b0) begin
      fail("acknowledge longer than one cycle");
    end
    expect_value("held read data", reg_rdata, rdata);
  endtask

  task automatic write_reg(input logic [6:0] addr, input logic [15:0] wdata);
    logic [15:0] unused;
    access(1'b1, addr, wdata, unused);
  endtask

  task automatic read_expect(input logic [6:0] addr, input logic [15:0] want);
    logic [15:0] rdata;
    access(1'b0, addr, 16'h0000, rdata);
    expect_value($sformatf("register %h", addr), rdata, want);
  endtask

  task automatic write_read(input logic [6:0] addr, input logic [15:0] wdata, input logic [15:0] want);
    write_reg(addr, wdata);
    read_expect(addr, want);
  endtask

  function automatic logic [15:0] reset_value(logic [6:0] addr);
    case (addr)
      CRX_REG_ID:             return CRX_ID;
      CRX_REG_SYNC_PATTERN_LO: return CRX_SYNC_PATTERN_RESET[15:0];
      CRX_REG_SYNC_PATTERN_HI: return {8'h00, CRX_SYNC_PATTERN_RESET[23:16]};
      CRX_REG_SYNC_LENGTH:    return 16'(CRX_SYNC_LENGTH_RESET);
      CRX_REG_SYNC_THRESHOLD: return 16'(CRX_SYNC_THRESHOLD_RESET);
      CRX_REG_MERGE_WINDOW:   return 16'(CRX_MERGE_WINDOW_RESET);
      CRX_REG_REPLAY_LENGTH:  return CRX_REPLAY_LENGTH_RESET;
      default:                return 16'h0000;
    endcase
  endfunction

  task automatic pulse_increments(input logic [2:0] counts [6]);
    @(negedge clk);
    increment = counts;
    @(negedge clk);
    for (int c = 0; c < 6; c++) begin
      increment[c] = 3'd0;
    end
  endtask

  initial begin
    logic [2:0] counts [6];
    logic [15:0] rdata;

    for (int c = 0; c < 6; c++) begin
      increment[c] = 3'd0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // reset values of every address
    for (int a = 0; a < 128; a++) begin
      read_expect(7'(a), reset_value(7'(a)));
    end
    expect_value("reset outputs", {capture_enable, core_reset, lane_reset}, 5'b00000);
    expect_value("reset sync_length", sync_length, 24);
    expect_value("reset sync_threshold", sync_threshold, 22);
    expect_value("reset merge_window", merge_window, 4);
    expect_value("reset replay_length", replay_length, 1024);
    expect_value("reset bin_mask", bin_mask[31:0], 32'h0);
    expect_value("reset bin_mask", {16'h0, bin_mask[47:32]}, 32'h0);

    // bin mask and its counter
    write_read(CRX_REG_BIN_MASK_0, 16'h8001, 16'h8001);
    write_read(CRX_REG_BIN_MASK_1, 16'h00F0, 16'h00F0);
    write_read(CRX_REG_BIN_MASK_2, 16'hA55A, 16'hA55A);
    expect_value("bin_mask", bin_mask[31:0], 32'h00F0_8001);
    expect_value("bin_mask", {16'h0, bin_mask[47:32]}, 32'h0000_A55A);
    @(negedge clk);
    mask_inc = 3'd2;
    @(negedge clk);
    mask_inc = 3'd1;
    @(negedge clk);
    mask_inc = 3'd0;
    read_expect(CRX_REG_MASK_COUNT, 16'd3);
    write_read(CRX_REG_MASK_COUNT, 16'hFFFE, 16'hFFFE);
    @(negedge clk);
    mask_inc = 3'd3;
    @(negedge clk);
    mask_inc = 3'd0;
    read_expect(CRX_REG_MASK_COUNT, 16'hFFFF);
    write_reg(CRX_REG_MASK_COUNT, 16'h0000);
    for (int m = 0; m < 3; m++) begin
      write_reg(CRX_REG_BIN_MASK_0 + 7'(m), 16'h0000);
    end

    // control
    write_read(CRX_REG_CONTROL, 16'hFFFF, 16'h001F);
    expect_value("control outputs", {lane_reset, core_reset, capture_enable}, 5'b11111);
    write_read(CRX_REG_CONTROL, 16'h0005, 16'h0005);
    expect_value("control outputs", {lane_reset, core_reset, capture_enable}, 5'b00101);
    write_read(CRX_REG_CONTROL, 16'h000A, 16'h000A);
    expect_value("control outputs", {lane_reset, core_reset, capture_enable}, 5'b01010);
    write_read(CRX_REG_CONTROL, 16'h0010, 16'h0010);
    expect_value("control outputs", {lane_reset, core_reset, capture_enable}, 5'b10000);

    // pattern, length, threshold, window, replay length
    write_read(CRX_REG_SYNC_PATTERN_LO, 16'hA5C3, 16'hA5C3);
    write_read(CRX_REG_SYNC_PATTERN_HI, 16'hFF7E, 16'h007E);
    expect_value("sync_pattern", sync_pattern, 24'h7EA5C3);
    write_read(CRX_REG_SYNC_LENGTH, 16'd3, 16'd8);
    write_read(CRX_REG_SYNC_LENGTH, 16'd0, 16'd8);
    write_read(CRX_REG_SYNC_LENGTH, 16'd8, 16'd8);
    write_read(CRX_REG_SYNC_LENGTH, 16'd24, 16'd24);
    write_read(CRX_REG_SYNC_LENGTH, 16'd25, 16'd24);
    write_read(CRX_REG_SYNC_LENGTH, 16'h0100, 16'd24);
    write_read(CRX_REG_SYNC_LENGTH, 16'd13, 16'd13);
    expect_value("sync_length", sync_length, 13);
    write_read(CRX_REG_SYNC_THRESHOLD, 16'hFFF5, 16'h0015);
    expect_value("sync_threshold", sync_threshold, 5'h15);
    write_read(CRX_REG_MERGE_WINDOW, 16'd2, 16'd2);
    write_read(CRX_REG_MERGE_WINDOW, 16'd5, 16'd4);
    write_read(CRX_REG_MERGE_WINDOW, 16'h8000, 16'd4);
    write_read(CRX_REG_MERGE_WINDOW, 16'd0, 16'd0);
    expect_value("merge_window", merge_window, 0);
    write_read(CRX_REG_REPLAY_LENGTH, 16'd0, 16'd1);
    write_read(CRX_REG_REPLAY_LENGTH, 16'hFFFF, 16'hFFFF);
    write_read(CRX_REG_REPLAY_LENGTH, 16'd77, 16'd77);
    expect_value("replay_length", replay_length, 77);

    // read-only, write-only and unused addresses keep their values
    write_read(CRX_REG_ID, 16'h0000, CRX_ID);
    write_read(CRX_REG_STATUS, 16'hFFFF, 16'h0000);
    write_read(CRX_REG_OVERFLOW_CLEAR, 16'hFFFF, 16'h0000);
    for (int a = 20; a < 128; a++) begin
      write_read(7'(a), 16'hFFFF, 16'h0000);
    end
    read_expect(CRX_REG_CONTROL, 16'h0010);
    read_expect(CRX_REG_SYNC_PATTERN_LO, 16'hA5C3);
    read_expect(CRX_REG_SYNC_PATTERN_HI, 16'h007E);
    read_expect(CRX_REG_SYNC_LENGTH, 16'd13);
    read_expect(CRX_REG_SYNC_THRESHOLD, 16'h0015);
    read_expect(CRX_REG_MERGE_WINDOW, 16'd0);
    read_expect(CRX_REG_REPLAY_LENGTH, 16'd77);
    for (int c = 0; c < 6; c++) begin
      read_expect(CRX_REG_DETECT_COUNT + 7'(c), 16'h0000);
    end

    // status inputs
    capture_active = 1'b1;
    read_expect(CRX_REG_STATUS, 16'h0001);
    capture_active = 1'b0;
    draining = 1'b1;
    lane_alive = 3'b101;
    read_expect(CRX_REG_STATUS, 16'h0016);
    draining = 1'b0;
    lane_alive = 3'b010;
    read_expect(CRX_REG_STATUS, 16'h0008);
    lane_alive = 3'b000;

    // sticky overflow, write 1 to clear, set wins over clear
    @(negedge clk);
    lane_overflow = 3'b010;
    @(negedge clk);
    lane_overflow = 3'b000;
    read_expect(CRX_REG_STATUS, 16'h0040);
    write_reg(CRX_REG_OVERFLOW_CLEAR, 16'h0005);
    read_expect(CRX_REG_STATUS, 16'h0040);
    write_reg(CRX_REG_OVERFLOW_CLEAR, 16'h0002);
    read_expect(CRX_REG_STATUS, 16'h0000);
    lane_overflow = 3'b101;
    write_reg(CRX_REG_OVERFLOW_CLEAR, 16'h0007);
    read_expect(CRX_REG_STATUS, 16'h00A0);
    lane_overflow = 3'b000;
    write_reg(CRX_REG_OVERFLOW_CLEAR, 16'h0001);
    read_expect(CRX_REG_STATUS, 16'h0080);
    write_reg(CRX_REG_OVERFLOW_CLEAR, 16'h0004);
    read_expect(CRX_REG_STATUS, 16'h0000);

    // counters: several in one cycle, more than one event each
    counts = '{3'd1, 3'd2, 3'd3, 3'd4, 3'd5, 3'd7};
    pulse_increments(counts);
    counts = '{3'd1, 3'd0, 3'd1, 3'd0, 3'd1, 3'd0};
    pulse_increments(counts);
    pulse_increments(counts);
    read_expect(CRX_REG_DETECT_COUNT, 16'd3);
    read_expect(CRX_REG_MERGE_COUNT, 16'd2);
    read_expect(CRX_REG_DROP_FULL_COUNT, 16'd5);
    read_expect(CRX_REG_DROP_OLD_COUNT, 16'd4);
    read_expect(CRX_REG_REPLAY_COUNT, 16'd7);
    read_expect(CRX_REG_ABORT_COUNT, 16'd7);

    // write sets, saturation at ffff
    for (int c = 0; c < 6; c++) begin
      write_read(CRX_REG_DETECT_COUNT + 7'(c), 16'hFFFA + 16'(c), 16'hFFFA + 16'(c));
    end
    counts = '{3'd3, 3'd3, 3'd3, 3'd3, 3'd3, 3'd3};
    pulse_increments(counts);
    read_expect(CRX_REG_DETECT_COUNT, 16'hFFFD);
    read_expect(CRX_REG_MERGE_COUNT, 16'hFFFE);
    for (int c = 2; c < 6; c++) begin
      read_expect(CRX_REG_DETECT_COUNT + 7'(c), 16'hFFFF);
    end
    counts = '{3'd7, 3'd1, 3'd7, 3'd1, 3'd7, 3'd1};
    pulse_increments(counts);
    for (int c = 0; c < 6; c++) begin
      read_expect(CRX_REG_DETECT_COUNT + 7'(c), 16'hFFFF);
    end

    // a write in the same cycle as an increment wins, and the next cycle's increment counts
    for (int c = 0; c < 6; c++) begin
      @(negedge clk);
      reg_req = 1'b1;
      reg_write = 1'b1;
      reg_addr = CRX_REG_DETECT_COUNT + 7'(c);
      reg_wdata = 16'h1000 + 16'(c);
      @(negedge clk);
      reg_req = 1'b0;
      reg_write = 1'b0;
      for (int d = 0; d < 6; d++) begin
        increment[d] = 3'd1;
      end
      @(negedge clk);
      if (reg_ack !== 1'b1) begin
        fail("no acknowledge of a counter write");
      end
      increment[c] = 3'd2;
      @(negedge clk);
      for (int d = 0; d < 6; d++) begin
        increment[d] = 3'd0;
      end
      read_expect(CRX_REG_DETECT_COUNT + 7'(c), 16'h1002 + 16'(c));
    end

    // a core reset request leaves the register file alone, only rst_n clears it
    write_read(CRX_REG_CONTROL, 16'h0002, 16'h0002);
    read_expect(CRX_REG_SYNC_LENGTH, 16'd13);
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    expect_value("read data after reset", reg_rdata, 16'h0000);
    read_expect(CRX_REG_CONTROL, 16'h0000);
    read_expect(CRX_REG_SYNC_LENGTH, 16'd24);
    read_expect(CRX_REG_DETECT_COUNT, 16'h0000);

    if (errors != 0) begin
      $display("regs: %0d errors", errors);
      $display("BENCH FAIL");
      $fatal(1, "register mismatch");
    end
    $display("regs: every register checked");
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "watchdog");
  end

endmodule
