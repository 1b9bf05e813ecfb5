`timescale 1ns / 1ps

module clk_rst_tb;

  localparam real CORE_PERIOD = 7.352;

  logic       core_clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       test_mode = 1'b0;
  logic [2:0] adc_clk = '0;
  logic [2:0] lane_rst = '0;
  logic       core_rst_n;
  logic       host_clk;
  logic       host_clk_q;
  logic       host_rst_n;
  logic       host_q_rst_n;
  logic       host_run;
  logic       tx_phase;
  logic [2:0] adc_rst_n;
  logic [2:0] lane_rst_n;

  int errors = 0;
  int core_edges = 0;
  int phase_edges = 0;
  int host_rise_edges = 0;
  real last_host_rise = 0.0;
  real last_host_fall = 0.0;
  real last_host_q_rise = 0.0;
  logic checking = 1'b0;

  crx_clk_rst dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .adc_clk(adc_clk),
    .lane_rst(lane_rst),
    .core_rst_n(core_rst_n),
    .host_clk(host_clk),
    .host_clk_q(host_clk_q),
    .host_rst_n(host_rst_n),
    .host_q_rst_n(host_q_rst_n),
    .host_run(host_run),
    .tx_phase(tx_phase),
    .adc_rst_n(adc_rst_n),
    .lane_rst_n(lane_rst_n)
  );

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #15.625 adc_clk[0] = ~adc_clk[0];
  always #15.1 adc_clk[1] = ~adc_clk[1];
  always #16.0 adc_clk[2] = ~adc_clk[2];

  // reset edge after time zero, seen by four-state simulators too
  initial begin
    #1;
    rst_n = 1'b0;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  // host_clk shape: period 4, half high, host_clk_q one core period later
  always @(posedge host_clk) begin
    if (checking && !test_mode) begin
      if (last_host_rise > 0.0 && ($realtime - last_host_rise < 4.0 * CORE_PERIOD - 0.01 || $realtime - last_host_rise > 4.0 * CORE_PERIOD + 0.01)) begin
        fail($sformatf("host_clk period %f", $realtime - last_host_rise));
      end
      host_rise_edges++;
    end
    last_host_rise = $realtime;
  end

  always @(negedge host_clk) begin
    if (checking && !test_mode) begin
      if ($realtime - last_host_rise < 2.0 * CORE_PERIOD - 0.01 || $realtime - last_host_rise > 2.0 * CORE_PERIOD + 0.01) begin
        fail($sformatf("host_clk high time %f", $realtime - last_host_rise));
      end
    end
    last_host_fall = $realtime;
  end

  always @(posedge host_clk_q) begin
    if (checking && !test_mode) begin
      if ($realtime - last_host_rise < CORE_PERIOD - 0.01 || $realtime - last_host_rise > CORE_PERIOD + 0.01) begin
        fail($sformatf("host_clk_q lags host_clk by %f", $realtime - last_host_rise));
      end
    end
    last_host_q_rise = $realtime;
  end

  // tx_phase once per host cycle, in the second core cycle after the host_clk rising edge
  always @(posedge core_clk) begin
    if (checking && !test_mode) begin
      core_edges++;
      if (tx_phase) begin
        phase_edges++;
        #0.1;
        if (host_clk || $realtime - last_host_rise < 2.0 * CORE_PERIOD || $realtime - last_host_rise > 2.0 * CORE_PERIOD + 0.2) begin
          fail("tx_phase out of place");
        end
      end
    end
  end

  initial begin
    $display("clock divider and resets");

    // reset release is synchronous per domain
    #100;
    if (core_rst_n || host_rst_n || host_q_rst_n || adc_rst_n != 3'b000 || lane_rst_n != 3'b000) begin
      fail("a domain left reset while rst_n is low");
    end
    @(negedge core_clk);
    rst_n = 1'b1;
    @(posedge core_clk);
    #0.1;
    if (core_rst_n) begin
      fail("core reset released without synchronization");
    end
    @(posedge core_clk);
    #0.1;
    if (!core_rst_n) begin
      fail("core reset not released after two core_clk edges");
    end
    if (tx_phase) begin
      fail("tx_phase before the host port left reset");
    end
    wait (host_q_rst_n);
    if (!host_rst_n) begin
      fail("host_clk_q domain left reset before host_clk domain");
    end
    if (host_run || tx_phase) begin
      fail("host port started before its resets were released");
    end
    wait (host_run);
    #0.1;
    if (host_clk_q) begin
      fail("host port started while host_clk_q is high");
    end
    wait (tx_phase);
    @(posedge core_clk);
    checking = 1'b1;
    repeat (400) @(posedge core_clk);
    if (core_edges / 4 - phase_edges > 1 || phase_edges - core_edges / 4 > 1 || host_rise_edges - phase_edges > 1 || phase_edges - host_rise_edges > 1) begin
      fail($sformatf("%0d tx_phase and %0d host_clk edges in %0d core cycles", phase_edges, host_rise_edges, core_edges));
    end
    $display("  %0d core cycles, %0d tx_phase strobes, %0d host_clk edges", core_edges, phase_edges, host_rise_edges);

    // lane reset: asynchronous assertion, synchronous release, other lanes untouched
    @(posedge core_clk);
    #1;
    lane_rst = 3'b010;
    #0.1;
    if (adc_rst_n != 3'b101 || lane_rst_n != 3'b101) begin
      fail("lane 1 reset did not assert at once on its own");
    end
    repeat (10) @(posedge core_clk);
    #1;
    lane_rst = 3'b000;
    @(posedge core_clk);
    #0.1;
    if (lane_rst_n[1]) begin
      fail("lane 1 core-side reset released without synchronization");
    end
    repeat (2) @(posedge core_clk);
    #0.1;
    if (!lane_rst_n[1]) begin
      fail("lane 1 core-side reset not released");
    end
    repeat (3) @(posedge adc_clk[1]);
    #0.1;
    if (!adc_rst_n[1]) begin
      fail("lane 1 adc-side reset not released");
    end

    // test mode: core_clk on both host clocks, resets follow the pin
    checking = 1'b0;
    test_mode = 1'b1;
    #1;
    if (host_clk !== core_clk || host_clk_q !== core_clk) begin
      fail("test mode does not put core_clk on the host clocks");
    end
    #(CORE_PERIOD / 2.0);
    if (host_clk !== core_clk || host_clk_q !== core_clk) begin
      fail("test mode does not put core_clk on the host clocks");
    end
    rst_n = 1'b0;
    #0.1;
    if (core_rst_n || host_rst_n || host_q_rst_n || adc_rst_n != 3'b000 || lane_rst_n != 3'b000) begin
      fail("test mode reset did not assert every domain");
    end
    lane_rst = 3'b111;
    rst_n = 1'b1;
    #0.1;
    if (!core_rst_n || !host_rst_n || !host_q_rst_n || adc_rst_n != 3'b111 || lane_rst_n != 3'b111) begin
      fail("test mode reset is not the raw pin");
    end

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
