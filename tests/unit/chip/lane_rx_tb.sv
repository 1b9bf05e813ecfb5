`timescale 1ns / 1ps

module lane_rx_tb;

  real core_period = 7.352;
  real adc_period = 31.25;
  int  duty = 50;

  logic        core_clk = 1'b0;
  logic        adc_clk = 1'b0;
  logic [7:0]  adc_d = '0;
  logic        rst_n = 1'b1;
  logic        lane_rst = 1'b0;
  logic        capture = 1'b0;
  logic        scan_en = 1'b0;
  logic        core_rst_n;
  logic [2:0]  adc_rst_n;
  logic [2:0]  lane_rst_n;
  logic [15:0] sample;
  logic        valid;
  logic        overflow;

  int errors = 0;
  int adc_index = 0;
  int received = 0;
  int gaps = 0;
  int overflow_cycles = 0;
  int gated_edges = 0;
  logic       resync = 1'b1;
  logic       allow_gaps = 1'b0;
  logic       checking = 1'b0;
  logic [7:0] last_i;

  crx_clk_rst u_clk_rst (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .adc_clk({2'b00, adc_clk}),
    .lane_rst({2'b00, lane_rst}),
    .core_rst_n(core_rst_n),
    .host_clk(),
    .host_clk_q(),
    .host_rst_n(),
    .host_q_rst_n(),
    .host_run(),
    .tx_phase(),
    .adc_rst_n(adc_rst_n),
    .lane_rst_n(lane_rst_n)
  );

  crx_lane_rx dut (
    .adc_clk(adc_clk),
    .adc_d(adc_d),
    .adc_rst_n(adc_rst_n[0]),
    .scan_en(scan_en),
    .core_clk(core_clk),
    .core_rst_n(lane_rst_n[0]),
    .capture(capture),
    .sample(sample),
    .valid(valid),
    .overflow(overflow)
  );

  // reset edge after time zero, seen by four-state simulators too
  initial begin
    #1;
    rst_n = 1'b0;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  function automatic logic [7:0] q_of(input logic [7:0] i);
    return 8'(i * 8'd7 + 8'd3);
  endfunction

  always begin
    #(core_period / 2.0);
    core_clk = ~core_clk;
  end

  // adc: data valid 2.5 ns either side of each edge, garbage elsewhere
  initial begin
    real high_time;
    #3;
    forever begin
      high_time = adc_period * duty / 100.0;
      adc_d = 8'(adc_index);
      #2.5;
      adc_clk = 1'b1;
      #2.5;
      adc_d = 8'($urandom);
      #(high_time - 5.0);
      adc_d = q_of(8'(adc_index));
      #2.5;
      adc_clk = 1'b0;
      #2.5;
      adc_d = 8'($urandom);
      #(adc_period - high_time - 5.0);
      adc_index++;
    end
  end

  always @(posedge dut.capture_clk) begin
    gated_edges++;
  end

  // core side checks, from the end of the reset on
  always @(posedge core_clk) begin
    if (!checking) begin
      resync = 1'b1;
    end else if (overflow) begin
      overflow_cycles++;
    end
    if (checking && valid) begin
      if (!lane_rst_n[0]) begin
        fail("valid while the lane is in reset");
      end
      if (sample[7:0] !== q_of(sample[15:8])) begin
        fail($sformatf("i %h paired with q %h", sample[15:8], sample[7:0]));
      end
      if (!resync && sample[15:8] !== 8'(last_i + 1)) begin
        gaps++;
        if (!allow_gaps) begin
          fail($sformatf("sample i %h after %h", sample[15:8], last_i));
        end
      end
      resync = 1'b0;
      last_i = sample[15:8];
      received++;
    end
  end

  task automatic expect_fresh(input int index_at_start);
    wait (valid);
    #0.1;
    if (8'(sample[15:8] - 8'(index_at_start)) > 8'd8) begin
      fail($sformatf("first sample %h is stale, adc index %h at restart", sample[15:8], 8'(index_at_start)));
    end
  endtask

  initial begin
    int index_mark;
    int received_mark;

    if (!$value$plusargs("duty=%d", duty)) begin
      duty = 50;
    end
    if ($value$plusargs("adc_period=%f", adc_period)) begin
      $display("adc period %f ns", adc_period);
    end
    $display("lane receiver, duty %0d%%", duty);

    #200;
    rst_n = 1'b1;
    checking = 1'b1;
    #100;
    @(posedge core_clk);
    capture <= 1'b1;
    index_mark = adc_index;
    expect_fresh(index_mark);

    // steady capture, none lost
    received_mark = received;
    index_mark = adc_index;
    #10000;
    if (received - received_mark < adc_index - index_mark - 1 || overflow_cycles != 0) begin
      fail($sformatf("%0d samples received for %0d sent", received - received_mark, adc_index - index_mark));
    end
    $display("  steady: %0d samples received for %0d sent", received - received_mark, adc_index - index_mark);

    // slow core clock: the fifo overflows and says so
    allow_gaps = 1'b1;
    gaps = 0;
    core_period = 80.0;
    #3000;
    if (gaps == 0) begin
      fail("no sample dropped with a slow reader");
    end
    if (overflow_cycles == 0) begin
      fail("no overflow flag with a slow reader");
    end
    core_period = 7.352;
    #500;
    allow_gaps = 1'b0;
    if (overflow) begin
      fail("overflow flag stays up after the reader recovered");
    end
    overflow_cycles = 0;
    resync = 1'b1;
    #3000;
    if (overflow_cycles != 0) begin
      fail("overflow flag without an overflow");
    end
    $display("  overflow flagged and cleared");

    // lane reset in mid-traffic
    @(posedge core_clk);
    lane_rst <= 1'b1;
    repeat (20) @(posedge core_clk);
    if (valid) begin
      fail("valid during lane reset");
    end
    lane_rst <= 1'b0;
    resync = 1'b1;
    index_mark = adc_index;
    expect_fresh(index_mark);
    received_mark = received;
    index_mark = adc_index;
    #3000;
    if (received - received_mark < adc_index - index_mark - 1) begin
      fail($sformatf("after lane reset %0d samples received for %0d sent", received - received_mark, adc_index - index_mark));
    end
    $display("  lane reset: capture resumed");

    // capture disable stops the lane, enabling again restarts it
    @(posedge core_clk);
    capture <= 1'b0;
    #500;
    received_mark = received;
    #2000;
    if (received != received_mark) begin
      fail("samples while capture is disabled");
    end
    @(posedge core_clk);
    capture <= 1'b1;
    resync = 1'b1;
    index_mark = adc_index;
    expect_fresh(index_mark);
    #3000;
    if (overflow_cycles != 0) begin
      fail("overflow flag across a capture disable");
    end
    $display("  capture disable and enable");

    // scan_en opens the root gate whatever the capture enable
    @(posedge core_clk);
    capture <= 1'b0;
    #500;
    gated_edges = 0;
    #500;
    if (gated_edges != 0) begin
      fail("capture clock runs with capture disabled");
    end
    scan_en = 1'b1;
    #500;
    if (gated_edges < 10) begin
      fail("scan_en does not open the capture clock gate");
    end
    scan_en = 1'b0;
    $display("  clock gate closed when idle, open under scan_en");

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
