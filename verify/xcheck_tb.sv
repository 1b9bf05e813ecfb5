`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 7.352;
  localparam real ADC_PERIOD = 31.25;
  localparam real SPI_HALF = 50.0;
  localparam logic [15:0] CHIP_ID = 16'hC0A2;

  logic       core_clk = 1'b0;
  logic       rst_n = 1'bx;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [4:0] scan_in = '0;
  logic [2:0] adc_clk = '0;
  logic [7:0] adc_d [3];
  logic       spi_clk = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  wire        spi_miso;
  wire  [7:0] host_d;
  wire        host_clk_out;
  wire  [4:0] scan_out;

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
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  for (genvar lane = 0; lane < 3; lane++) begin : g_adc
    logic [15:0] noise;
    initial begin
      noise = 16'hACE1 + 16'(lane * 4099);
      adc_d[lane] = 8'h00;
      #(3.0 + 7.0 * lane);
      forever begin
        adc_clk[lane] = 1'b1;
        #(ADC_PERIOD / 4.0);
        noise = {noise[14:0], noise[15] ^ noise[13] ^ noise[12] ^ noise[10]};
        adc_d[lane] = noise[7:0];
        #(ADC_PERIOD / 4.0);
        adc_clk[lane] = 1'b0;
        #(ADC_PERIOD / 4.0);
        adc_d[lane] = noise[15:8];
        #(ADC_PERIOD / 4.0);
      end
    end
  end

  // spi_clk runs while rst_n is low, with spi_cs_n high
  initial begin
    #20;
    while (rst_n !== 1'b1) begin
      #(SPI_HALF) spi_clk = ~spi_clk;
    end
    spi_clk = 1'b0;
  end

  // checks
  int errors = 0;
  bit checking = 1'b0;
  bit host_framed = 1'b0;
  logic [7:0] high_byte;

  int unknown_checks [string];

  task automatic unknown(input string name, input string value);
    errors++;
    if (!unknown_checks.exists(name)) begin
      unknown_checks[name] = 0;
      $error("%0t: %s is %s", $realtime, name, value);
    end
    unknown_checks[name]++;
  endtask

  task automatic check_controls();
    if (!checking) begin
      return;
    end
    if ($isunknown(host_clk_out)) unknown("host_clk_out", $sformatf("%b", host_clk_out));
    if ($isunknown(scan_out)) unknown("scan_out", $sformatf("%b", scan_out));
    if ($isunknown(dut.u_core.reg_ack)) unknown("crx_core reg_ack", $sformatf("%b", dut.u_core.reg_ack));
    if ($isunknown(dut.u_core.tx_valid)) unknown("crx_core tx_valid", $sformatf("%b", dut.u_core.tx_valid));
    if ($isunknown(dut.u_core.ctl_capture)) unknown("crx_core ctl_capture", $sformatf("%b", dut.u_core.ctl_capture));
    if ($isunknown(dut.u_core.ctl_lane_rst)) unknown("crx_core ctl_lane_rst", $sformatf("%b", dut.u_core.ctl_lane_rst));
    if (host_framed && $isunknown(host_d)) unknown("host_d", $sformatf("%b", host_d));
    if ($isunknown(spi_miso)) unknown("spi_miso", $sformatf("%b", spi_miso));
    if (spi_cs_n === 1'b1 && spi_miso !== 1'b0) unknown("spi_miso with spi_cs_n high", $sformatf("%b", spi_miso));
  endtask

  always @(host_clk_out, scan_out, host_d, spi_miso, spi_cs_n, spi_clk,
           dut.u_core.reg_ack, dut.u_core.tx_valid, dut.u_core.ctl_capture, dut.u_core.ctl_lane_rst) begin
    check_controls();
  end

  always @(posedge core_clk) begin
    check_controls();
  end

  // the first idle word: a high byte and a low byte of ones
  always @(posedge host_clk_out) begin
    high_byte <= host_d;
  end

  always @(negedge host_clk_out) begin
    if (checking && high_byte === 8'hFF && host_d === 8'hFF && !host_framed) begin
      host_framed = 1'b1;
      $display("%0t: first idle word on host_d", $realtime);
    end
  end

  // spi, mode 0
  task automatic spi_frame(input bit read, input logic [6:0] address, input logic [15:0] write_data,
                           output logic [15:0] read_data);
    logic [7:0] command;
    int bits;
    command = {read, address};
    bits = read ? 32 : 24;
    read_data = '0;
    spi_cs_n = 1'b0;
    for (int bit_index = 0; bit_index < bits; bit_index++) begin
      if (bit_index < 8) begin
        spi_mosi = command[7 - bit_index];
      end else if (!read) begin
        spi_mosi = write_data[23 - bit_index];
      end else begin
        spi_mosi = 1'b0;
      end
      #(SPI_HALF);
      spi_clk = 1'b1;
      if (read && bit_index >= 16) begin
        read_data = {read_data[14:0], spi_miso};
      end
      #(SPI_HALF);
      spi_clk = 1'b0;
    end
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(4 * SPI_HALF);
  endtask

  task automatic write_register(input logic [6:0] address, input logic [15:0] value);
    logic [15:0] ignored;
    spi_frame(1'b0, address, value, ignored);
  endtask

  task automatic read_register(input logic [6:0] address, output logic [15:0] value);
    spi_frame(1'b1, address, '0, value);
    $display("%0t: register %h reads %h", $realtime, address, value);
  endtask

  // reset, then the register and capture paths
  logic [15:0] value;

  initial begin
    $timeformat(-9, 1, " ns", 10);
    #5;
    rst_n = 1'b0;
    #500;
    rst_n = 1'b1;
    checking = 1'b1;
    check_controls();
    #2000;

    read_register(7'h00, value);
    if (value !== CHIP_ID) begin
      errors++;
      $error("ID reads %h", value);
    end
    write_register(7'h01, 16'h0001);
    #20000;
    write_register(7'h01, 16'h0005);
    #2000;
    write_register(7'h01, 16'h0001);
    #4000;
    write_register(7'h01, 16'h0003);
    #2000;
    write_register(7'h01, 16'h0001);
    #10000;
    read_register(7'h02, value);
    write_register(7'h01, 16'h0000);
    #5000;
    read_register(7'h02, value);

    if (!host_framed) begin
      errors++;
      $error("no idle word on host_d");
    end
    foreach (unknown_checks[name]) begin
      $display("%s: unknown at %0d checks", name, unknown_checks[name]);
    end
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d failed checks", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $error("watchdog");
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
