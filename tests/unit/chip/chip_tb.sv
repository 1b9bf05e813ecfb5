`timescale 1ns / 1ps

module chip_tb;

  localparam real CORE_PERIOD = 7.352;
  localparam real ADC_PERIOD = 31.25;
  localparam real SPI_HALF = 50.0;

  logic [7:0] adc_d [3];
  logic [2:0] adc_clk = '0;
  logic       spi_clk = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  logic       spi_miso;
  logic [7:0] host_d;
  logic       host_clk_out;
  logic       core_clk = 1'b0;
  logic       rst_n = 1'b1;
  logic [4:0] scan_in = '0;
  logic [4:0] scan_out;

  int errors = 0;
  int adc_index = 0;
  int received = 0;
  int idle = 0;
  logic       started = 1'b0;
  logic       checking = 1'b0;
  logic [7:0] high_byte;
  logic [7:0] last_i;

  crx_chip dut (
    .adc_d0(adc_d[0]),
    .adc_clk0(adc_clk[0]),
    .adc_d1(adc_d[1]),
    .adc_clk1(adc_clk[1]),
    .adc_d2(adc_d[2]),
    .adc_clk2(adc_clk[2]),
    .spi_clk(spi_clk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .host_d(host_d),
    .host_clk_out(host_clk_out),
    .core_clk(core_clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out)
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
    return 8'(i ^ 8'h5A);
  endfunction

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  // three adcs on one time base, i on the rising and q on the falling edge
  initial begin
    adc_d[0] = '0;
    adc_d[1] = '0;
    adc_d[2] = '0;
    #5;
    forever begin
      for (int lane = 0; lane < 3; lane++) begin
        adc_d[lane] = 8'(adc_index + lane);
      end
      #2.5;
      adc_clk = 3'b111;
      #(ADC_PERIOD / 2.0);
      for (int lane = 0; lane < 3; lane++) begin
        adc_d[lane] = q_of(8'(adc_index + lane));
      end
      #2.5;
      adc_clk = 3'b000;
      #(ADC_PERIOD / 2.0 - 5.0);
      adc_index++;
    end
  end

  task automatic spi_frame(input logic [31:0] bits, input int count, output logic [31:0] data);
    data = '0;
    spi_cs_n = 1'b0;
    #(SPI_HALF);
    for (int i = 0; i < count; i++) begin
      spi_mosi = bits[31 - i];
      #(SPI_HALF);
      spi_clk = 1'b1;
      data = {data[30:0], spi_miso};
      #(SPI_HALF);
      spi_clk = 1'b0;
    end
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    #(4 * SPI_HALF);
  endtask

  // host receiver: lane 0 samples in order, idle words between
  always @(posedge host_clk_out) begin
    high_byte = host_d;
  end

  task automatic receive_word(input logic [15:0] word);
    if ($isunknown(word)) begin
      fail("unknown word on the host port");
    end
    if (word == 16'hFFFF) begin
      idle++;
    end else begin
      if (word[7:0] !== q_of(word[15:8])) begin
        fail($sformatf("host word %h is not an i, q pair", word));
      end
      if (started && word[15:8] !== 8'(last_i + 1)) begin
        fail($sformatf("host word %h after i %h", word, last_i));
      end
      started = 1'b1;
      last_i = word[15:8];
      received++;
    end
  endtask

  always @(negedge host_clk_out) begin
    if (checking) begin
      receive_word({high_byte, host_d});
    end
  end

  initial begin
    logic [31:0] data;
    $display("chip with a loopback core");
    #300;
    rst_n = 1'b1;
    checking = 1'b1;
    #500;
    if (scan_out !== 5'b00000) begin
      fail("scan_out not tied low");
    end
    if (received != 0 || idle == 0) begin
      fail("host port not idle after reset");
    end

    spi_frame({1'b1, 7'h00, 24'h000000}, 32, data);
    if (data[15:0] !== 16'hC0A1) begin
      fail($sformatf("id read %h", data[15:0]));
    end

    // capture on: lane 0 reaches the host port
    spi_frame({1'b0, 7'h01, 16'h0001, 8'h00}, 24, data);
    #20000;
    if (received < 500) begin
      fail($sformatf("%0d lane samples at the host port", received));
    end
    spi_frame({1'b1, 7'h01, 24'h000000}, 32, data);
    if (data[15:0] !== 16'h0001) begin
      fail($sformatf("control read %h", data[15:0]));
    end
    $display("  %0d samples and %0d idle words at the host port", received, idle);

    // lane 0 reset through the core stops the stream
    spi_frame({1'b0, 7'h01, 16'h0005, 8'h00}, 24, data);
    #2000;
    started = 1'b0;
    received = 0;
    #5000;
    if (received != 0) begin
      fail("samples from a lane in reset");
    end
    spi_frame({1'b0, 7'h01, 16'h0001, 8'h00}, 24, data);
    #5000;
    if (received < 100) begin
      fail("lane 0 did not resume after its reset");
    end

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #500000;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
