module crx_rst_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_out_n
);

  logic flop_rst_n;
  logic meta;
  logic synced;

  // test_mode masks the request so that no scan flop can reset this pair, and passes the pin reset out
  assign flop_rst_n = rst_in_n | test_mode;

  always_ff @(posedge clk or negedge flop_rst_n) begin
    if (!flop_rst_n) begin
      meta <= 1'b0;
      synced <= 1'b0;
    end else begin
      meta <= 1'b1;
      synced <= meta;
    end
  end

  assign rst_out_n = test_mode ? test_rst_n : synced;

endmodule
