`timescale 1ns / 1ps

module spi_tb;

  localparam real CORE_PERIOD = 7.352;
  localparam real SPI_HALF = 50.0;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        rst_n = 1'b1;
  logic        spi_clk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        spi_miso;
  logic        reg_req;
  logic        reg_write;
  logic [6:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata = '0;
  logic        reg_ack = 1'b0;

  logic [15:0] registers [128];
  logic [1:0]  ack_pipe = '0;
  logic [6:0]  pending_addr;
  int requests = 0;
  int writes = 0;
  int errors = 0;

  crx_spi dut (
    .spi_clk(spi_clk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack)
  );

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  // reset edge after time zero, seen by four-state simulators too
  initial begin
    #1;
    core_rst_n = 1'b0;
    rst_n = 1'b0;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  // register file model: ack two cycles after the request, read data held until the next ack
  always @(posedge core_clk) begin
    reg_ack <= ack_pipe[1];
    ack_pipe <= {ack_pipe[0], reg_req};
    if (ack_pipe[1]) begin
      reg_rdata <= registers[pending_addr];
    end
    if (reg_req) begin
      requests++;
      pending_addr <= reg_addr;
      if (reg_write) begin
        writes++;
        registers[reg_addr] <= reg_wdata;
      end
      if (ack_pipe != 2'b00) begin
        fail("request while another is outstanding");
      end
    end
  end

  // one-cycle request
  logic reg_req_last = 1'b0;
  always @(posedge core_clk) begin
    if (reg_req && reg_req_last) begin
      fail("reg_req longer than one cycle");
    end
    reg_req_last <= reg_req;
  end

  // mode 0 master: mosi changes after the falling edge, both sides sample on the rising edge
  task automatic spi_frame(input logic [31:0] bits, input int count, output logic [31:0] received);
    received = '0;
    spi_cs_n = 1'b0;
    #(SPI_HALF);
    for (int i = 0; i < count; i++) begin
      spi_mosi = bits[31 - i];
      #(SPI_HALF);
      spi_clk = 1'b1;
      received = {received[30:0], spi_miso};
      #(SPI_HALF);
      spi_clk = 1'b0;
    end
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(4 * SPI_HALF);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [31:0] unused;
    spi_frame({1'b0, address, data, 8'h00}, 24, unused);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    logic [31:0] received;
    spi_frame({1'b1, address, 24'h000000}, 32, received);
    if (received[31:16] !== 16'h0000) begin
      fail($sformatf("miso not low before the data bits: %h", received[31:16]));
    end
    data = received[15:0];
  endtask

  initial begin
    logic [15:0] data;
    logic [31:0] unused;
    int writes_before;
    int requests_before;

    $display("spi slave");
    for (int i = 0; i < 128; i++) begin
      registers[i] = 16'(i * 16'h0101 + 16'h3000);
    end
    registers[0] = 16'hC0A1;
    #200;
    rst_n = 1'b1;
    #20;
    core_rst_n = 1'b1;
    #200;

    // read of a preset register, every data bit position
    spi_read(7'h00, data);
    if (data !== 16'hC0A1) begin
      fail($sformatf("read 0x00 gave %h", data));
    end

    // write then read back
    spi_write(7'h05, 16'h8421);
    if (registers[5] !== 16'h8421 || writes != 1) begin
      fail($sformatf("write 0x05 left %h after %0d writes", registers[5], writes));
    end
    spi_read(7'h05, data);
    if (data !== 16'h8421) begin
      fail($sformatf("read back 0x05 gave %h", data));
    end
    spi_write(7'h7F, 16'hFFFE);
    spi_read(7'h7F, data);
    if (data !== 16'hFFFE) begin
      fail($sformatf("read back 0x7F gave %h", data));
    end
    spi_read(7'h2A, data);
    if (data !== 16'(42 * 16'h0101 + 16'h3000)) begin
      fail($sformatf("read 0x2A gave %h", data));
    end

    // early abort after 23 bits: no write
    writes_before = writes;
    requests_before = requests;
    spi_frame({1'b0, 7'h06, 16'h1234, 8'h00}, 23, unused);
    #1000;
    if (writes != writes_before || requests != requests_before || registers[6] === 16'h1234) begin
      fail("aborted write took effect");
    end

    // abort inside the command: no request at all
    spi_frame({1'b1, 7'h06, 24'h000000}, 7, unused);
    #1000;
    if (requests != requests_before) begin
      fail("aborted command made a request");
    end

    // a complete write followed by spi_cs_n rising makes exactly one request
    requests_before = requests;
    spi_write(7'h07, 16'h0000);
    #2000;
    if (requests != requests_before + 1 || registers[7] !== 16'h0000) begin
      fail($sformatf("write frame made %0d requests", requests - requests_before));
    end
    if (registers[0] !== 16'hC0A1) begin
      fail("raising spi_cs_n wrote address 0");
    end

    // extra clocks after a write are ignored
    requests_before = requests;
    spi_frame({1'b0, 7'h08, 16'hA5A5, 8'hFF}, 32, unused);
    #1000;
    if (requests != requests_before + 1 || registers[8] !== 16'hA5A5) begin
      fail("write with trailing clocks");
    end

    // a read after the aborted frames still lines up
    spi_read(7'h06, data);
    if (data !== 16'(6 * 16'h0101 + 16'h3000)) begin
      fail($sformatf("read 0x06 after aborts gave %h", data));
    end

    $display("  %0d requests, %0d writes", requests, writes);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1000000;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
