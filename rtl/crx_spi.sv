module crx_spi (
  input  logic        spi_clk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [6:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata,
  input  logic        reg_ack
);

  logic        shift_rst_n;
  logic        shift_hold;
  logic        shift_clear;
  logic        shift_release;
  logic        shift_ready;
  logic        release_done;
  logic        miso_q;
  logic        spi_clk_n;
  logic [5:0]  bit_count;
  logic [22:0] shift_in;
  logic [23:0] frame;
  logic [15:0] shift_out;
  logic        read_start;
  logic        write_done;
  logic        read_load;
  logic        hold_write;
  logic [6:0]  hold_addr;
  logic [15:0] hold_wdata;
  logic        request_toggle;
  logic        request_sync;
  logic        request_seen;
  logic        request_new;
  logic        ack_toggle;
  logic        ack_sync;
  logic [15:0] read_hold;

  // spi_cs_n high holds only the shift logic in reset
  // After reset the shift logic stays in reset, whatever spi_cs_n does, until shift_release has
  // lifted it for one core_clk cycle and shift_ready follows a cycle later. Its flops then see a
  // reset edge even when rst_n was low from power-up, and a frame that starts as rst_n rises
  // begins from reset. spi_miso is held low until then.
  // spi_cs_n reaches the pin 5 ns before the first rising edge of spi_clk, so the cell that takes
  // it is instantiated, keeps this unit's name and is placed with its registers beside the pads.
  // It gives rst_n & (test_mode | shift_release | shift_ready & ~spi_cs_n).
  assign shift_hold = ~(test_mode | shift_release);
  assign shift_clear = ~(rst_n & (test_mode | shift_release | shift_ready));

  sg13g2_a21oi_2 u_shift_reset (
    .Y(shift_rst_n),
    .A1(spi_cs_n),
    .A2(shift_hold),
    .B1(shift_clear)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      release_done <= 1'b0;
      shift_release <= 1'b0;
      shift_ready <= 1'b0;
    end else begin
      release_done <= 1'b1;
      shift_release <= ~release_done;
      shift_ready <= release_done & ~shift_release;
    end
  end

  // shift register and bit counter
  assign frame = {shift_in, spi_mosi};

  always_ff @(posedge spi_clk or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      bit_count <= '0;
      shift_in <= '0;
    end else begin
      shift_in <= frame[22:0];
      if (bit_count != 6'd32) begin
        bit_count <= bit_count + 6'd1;
      end
    end
  end

  // command at the 8th clock, write data at the 24th
  assign read_start = bit_count == 6'd7 && frame[7];
  assign write_done = bit_count == 6'd23 && !frame[23];

  // holding register and request toggle, reset by rst_n alone
  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_write <= 1'b0;
      hold_addr <= '0;
      hold_wdata <= '0;
      request_toggle <= 1'b0;
    end else if (read_start) begin
      hold_write <= 1'b0;
      hold_addr <= frame[6:0];
      hold_wdata <= '0;
      request_toggle <= ~request_toggle;
    end else if (write_done) begin
      hold_write <= 1'b1;
      hold_addr <= frame[22:16];
      hold_wdata <= frame[15:0];
      request_toggle <= ~request_toggle;
    end
  end

  // read data leaves at the 16th clock, zero if the answer has not returned
  assign read_load = bit_count == 6'd15 && frame[15];

  always_ff @(posedge spi_clk or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      shift_out <= '0;
    end else if (read_load) begin
      shift_out <= ack_sync == request_toggle ? read_hold : 16'h0000;
    end else begin
      shift_out <= {shift_out[14:0], 1'b0};
    end
  end

  crx_clk_inv u_spi_clk_inv (
    .clk(spi_clk),
    .clk_n(spi_clk_n)
  );

  always_ff @(posedge spi_clk_n or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      miso_q <= 1'b0;
    end else begin
      miso_q <= shift_out[15];
    end
  end

  assign spi_miso = miso_q & shift_ready;

  // request into core_clk
  // the synchronizer and edge detector follow the toggle through reset, so a toggle level
  // left from before reset makes no request
  crx_sync u_request_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .async_in(request_toggle),
    .sync_out(request_sync)
  );

  always_ff @(posedge core_clk) begin
    request_seen <= request_sync;
  end

  assign request_new = request_sync ^ request_seen;

  // the hold fields are stable for as long as the toggle takes to cross
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reg_req <= 1'b0;
      reg_write <= 1'b0;
      reg_addr <= '0;
      reg_wdata <= '0;
    end else begin
      reg_req <= request_new;
      if (request_new) begin
        reg_write <= hold_write;
        reg_addr <= hold_addr;
        reg_wdata <= hold_wdata;
      end
    end
  end

  // read data held and acknowledged with the answered request's toggle level
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_hold <= '0;
      ack_toggle <= 1'b0;
    end else if (reg_ack) begin
      read_hold <= reg_rdata;
      ack_toggle <= request_seen;
    end
  end

  crx_sync u_ack_sync (
    .clk(spi_clk),
    .rst_n(rst_n),
    .async_in(ack_toggle),
    .sync_out(ack_sync)
  );

endmodule
