`timescale 1ns / 1ps

module host_tx_tb;

  localparam real CORE_PERIOD = 7.352;

  logic        core_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        core_rst_n;
  logic        host_clk;
  logic        host_clk_q;
  logic        host_rst_n;
  logic        host_q_rst_n;
  logic        host_run;
  logic        tx_phase;
  logic [7:0]  host_d;
  logic        host_clk_out;

  // boundary registers as in the chip
  logic        port_tx_phase;
  logic [15:0] port_tx_data;
  logic        port_tx_valid;
  logic [15:0] tx_data;
  logic        tx_valid;

  int late = 0;
  logic checking = 1'b0;
  int errors = 0;
  int sent = 0;
  int received = 0;
  int idle_received = 0;
  logic [15:0] expected [$];
  logic        started;
  logic [7:0]  high_byte;
  real last_data_change = 0.0;
  real last_clock_edge = 0.0;

  crx_clk_rst u_clk_rst (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .adc_clk(3'b000),
    .lane_rst(3'b000),
    .core_rst_n(core_rst_n),
    .host_clk(host_clk),
    .host_clk_q(host_clk_q),
    .host_rst_n(host_rst_n),
    .host_q_rst_n(host_q_rst_n),
    .host_run(host_run),
    .tx_phase(tx_phase),
    .adc_rst_n(),
    .lane_rst_n()
  );

  crx_host_tx dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .tx_data(tx_data),
    .tx_valid(tx_valid),
    .tx_phase(port_tx_phase),
    .host_clk(host_clk),
    .host_rst_n(host_rst_n),
    .host_clk_q(host_clk_q),
    .host_q_rst_n(host_q_rst_n),
    .host_run(host_run),
    .host_d(host_d),
    .host_clk_out(host_clk_out)
  );

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  // reset edge after time zero, seen by four-state simulators too
  initial begin
    #1;
    rst_n = 1'b0;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      port_tx_phase <= 1'b0;
      tx_data <= '0;
      tx_valid <= 1'b0;
    end else begin
      port_tx_phase <= tx_phase;
      tx_data <= port_tx_data;
      tx_valid <= port_tx_valid;
    end
  end

  // core model: tx_phase registered at the core's input, the word moves in the cycle that
  // register is high and leaves through the core's output register; the next word follows
  // at once or, with +late=1, in the cycle of its move
  logic        core_phase;
  logic        framer_valid;
  logic [15:0] framer_data;
  logic [1:0]  refill_delay;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_phase <= 1'b0;
      framer_valid <= 1'b1;
      framer_data <= 16'h1234;
      refill_delay <= '0;
      port_tx_valid <= 1'b0;
      port_tx_data <= 16'hFFFF;
    end else begin
      core_phase <= port_tx_phase;
      port_tx_valid <= framer_valid;
      port_tx_data <= framer_valid ? framer_data : 16'hFFFF;
      if (core_phase) begin
        sent++;
        expected.push_back(framer_valid ? framer_data : 16'hFFFF);
        if (late == 0) begin
          framer_valid <= $urandom_range(0, 3) != 0;
          framer_data <= 16'($urandom_range(0, 16'hFFFE));
        end else begin
          framer_valid <= 1'b0;
          refill_delay <= 2'd3;
        end
      end else if (refill_delay != 0) begin
        refill_delay <= refill_delay - 1'b1;
        if (refill_delay == 2'd1) begin
          framer_valid <= $urandom_range(0, 3) != 0;
          framer_data <= 16'($urandom_range(0, 16'hFFFE));
        end
      end
    end
  end

  // host receiver on the forwarded clock
  always @(posedge host_clk_out) begin
    high_byte = host_d;
  end

  task automatic receive_word(input logic [15:0] word);
    if ($isunknown(word)) begin
      fail("unknown word on the host port");
    end
    if (!started && word != 16'hFFFF) begin
      started = 1'b1;
    end
    if (!started) begin
      idle_received++;
    end else if (expected.size() == 0) begin
      fail($sformatf("word %h received but none sent", word));
    end else begin
      if (word !== expected[0]) begin
        fail($sformatf("received %h, expected %h", word, expected[0]));
      end
      void'(expected.pop_front());
      received++;
    end
  endtask

  always @(negedge host_clk_out) begin
    if (checking) begin
      receive_word({high_byte, host_d});
    end
  end

  // data edges a quarter host period from every forwarded edge
  always @(host_d) begin
    if (checking && host_run && $realtime - last_clock_edge < CORE_PERIOD - 0.01) begin
      fail("host_d changed within a quarter period after host_clk_out");
    end
    last_data_change = $realtime;
  end

  always @(host_clk_out) begin
    if (checking && host_run && $realtime - last_data_change < CORE_PERIOD - 0.01) begin
      fail("host_clk_out edge within a quarter period after host_d changed");
    end
    last_clock_edge = $realtime;
  end

  task automatic run_traffic(input int cycles);
    started = 1'b0;
    expected.delete();
    repeat (cycles) @(posedge core_clk);
    if (expected.size() > 3) begin
      fail($sformatf("%0d words sent but not received", expected.size()));
    end
    if (idle_received == 0) begin
      fail("no idle word after reset");
    end
  endtask

  initial begin
    if (!$value$plusargs("late=%d", late)) begin
      late = 0;
    end
    $display("host transmitter, late core model %0d", late);
    #100;
    rst_n = 1'b1;
    checking = 1'b1;
    run_traffic(2000);
    $display("  %0d words taken, %0d received, %0d idle words after reset", sent, received, idle_received);

    // reset in mid-traffic, then idle words and a fresh stream
    @(posedge core_clk);
    #2;
    rst_n = 1'b0;
    #200;
    if (host_clk_out !== 1'b0) begin
      fail("forwarded clock runs in reset");
    end
    rst_n = 1'b1;
    idle_received = 0;
    sent = 0;
    received = 0;
    run_traffic(1000);
    $display("  after reset: %0d words taken, %0d received, %0d idle words", sent, received, idle_received);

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
