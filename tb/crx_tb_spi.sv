`timescale 1ns/1ps

module crx_tb_spi (
  output logic spi_clk,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);

  // 10 MHz, mode 0
  localparam int HALF_PS = 50000;
  localparam int TURNAROUND = 8;

  // The host shifts spi_mosi out on the falling edge, and the pin changes up to 45 ns later.
  // spi_cs_n falls half a period before the first rising edge, as if on a falling edge.
  localparam int MOSI_DELAY_PS = 45000;

  bit miso_unknown;
  bit miso_stray;
  int frames = 0;

  initial begin
    spi_clk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  end

  // spi_miso is 0 while spi_cs_n is high: checked by the bench as reset ends, then 1 ns after
  // each rise of spi_cs_n and at every change of spi_miso while it stays high
  bit idle_check = 1'b0;
  int idle_errors = 0;
  realtime deselected_at = 0.0;

  task automatic idle_miso(input string when);
    if (idle_check && spi_cs_n === 1'b1 && spi_miso !== 1'b0) begin
      idle_errors++;
      $error("spi_miso is %b while spi_cs_n is high, %s", spi_miso, when);
    end
  endtask

  always @(posedge spi_cs_n) begin
    deselected_at = $realtime;
    #(1.0);
    idle_miso("after a frame");
  end

  always @(spi_miso) begin
    if ($realtime >= deselected_at + 1.0) begin
      idle_miso("between frames");
    end
  end

  // one bit: spi_mosi changes MOSI_DELAY_PS into the low half, and spi_miso is sampled on the
  // rising edge that ends it
  task automatic clock_bit(input logic mosi, output logic miso);
    #(MOSI_DELAY_PS * 1ps);
    spi_mosi = mosi;
    #((HALF_PS - MOSI_DELAY_PS) * 1ps);
    spi_clk = 1'b1;
    miso = spi_miso;
    if ($isunknown(spi_miso)) begin
      miso_unknown = 1'b1;
    end
    #(HALF_PS * 1ps);
    spi_clk = 1'b0;
  endtask

  // one frame. bits cuts it after that many clocks (0 gives the whole frame), and extra adds clocks
  // after the last bit, which the slave must ignore.
  task automatic frame(input bit read, input logic [6:0] address, input logic [15:0] wdata,
                       output logic [15:0] rdata, input int bits = 0, input int extra = 0);
    logic [7:0] command;
    logic miso;
    int total;
    int given;
    command = {read, address};
    total = read ? 8 + TURNAROUND + 16 : 24;
    given = 0;
    rdata = '0;
    miso_unknown = 1'b0;
    miso_stray = 1'b0;
    if (spi_miso !== 1'b0) miso_stray = 1'b1;
    spi_cs_n = 1'b0;
    for (int n = 0; n < total + extra; n++) begin
      if (bits != 0 && given == bits) begin
        break;
      end
      if (n < 8) begin
        clock_bit(command[7 - n], miso);
      end else if (n >= total) begin
        clock_bit(n[0], miso);
      end else if (!read) begin
        clock_bit(wdata[23 - n], miso);
      end else if (n < 8 + TURNAROUND) begin
        clock_bit(1'b0, miso);
      end else begin
        clock_bit(1'b0, miso);
        rdata = {rdata[14:0], miso};
      end
      // spi_miso is 0 outside the read data
      if (!(read && n >= 8 + TURNAROUND && n < total) && miso !== 1'b0) begin
        miso_stray = 1'b1;
      end
      given++;
    end
    #(HALF_PS * 1ps);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(2 * HALF_PS * 1ps);
    if (spi_miso !== 1'b0) miso_stray = 1'b1;
    frames++;
  endtask

endmodule
