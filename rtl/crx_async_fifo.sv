module crx_async_fifo #(
  parameter int WIDTH = 16
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_en,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,

  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic [WIDTH-1:0] read_data,
  output logic             read_valid
);

  localparam int DEPTH = 8;
  localparam int ADDR_BITS = 3;

  logic [WIDTH-1:0]   storage [DEPTH];
  logic [ADDR_BITS:0] write_bin;
  logic [ADDR_BITS:0] write_bin_next;
  logic [ADDR_BITS:0] write_gray;
  logic [ADDR_BITS:0] write_gray_sync;
  logic [ADDR_BITS:0] read_bin;
  logic [ADDR_BITS:0] read_bin_next;
  logic [ADDR_BITS:0] read_gray;
  logic [ADDR_BITS:0] read_gray_sync;
  logic               write_accept;
  logic               read_empty;

  // write side
  assign write_full = write_gray == {~read_gray_sync[ADDR_BITS:ADDR_BITS-1], read_gray_sync[ADDR_BITS-2:0]};
  assign write_accept = write_en & ~write_full;
  assign write_bin_next = write_bin + 1'b1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_accept) begin
      storage[write_bin[ADDR_BITS-1:0]] <= write_data;
    end
  end

  crx_sync #(
    .WIDTH(ADDR_BITS + 1)
  ) u_read_gray_sync (
    .clk(write_clk),
    .rst_n(write_rst_n),
    .async_in(read_gray),
    .sync_out(read_gray_sync)
  );

  // read side, one word per cycle whenever not empty
  assign read_empty = read_gray == write_gray_sync;
  assign read_bin_next = read_bin + 1'b1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_bin <= '0;
      read_gray <= '0;
      read_data <= '0;
      read_valid <= 1'b0;
    end else begin
      read_valid <= ~read_empty;
      if (!read_empty) begin
        read_data <= storage[read_bin[ADDR_BITS-1:0]];
        read_bin <= read_bin_next;
        read_gray <= read_bin_next ^ (read_bin_next >> 1);
      end
    end
  end

  crx_sync #(
    .WIDTH(ADDR_BITS + 1)
  ) u_write_gray_sync (
    .clk(read_clk),
    .rst_n(read_rst_n),
    .async_in(write_gray),
    .sync_out(write_gray_sync)
  );

endmodule
