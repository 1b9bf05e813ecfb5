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

  // a cell of its own, so that synthesis cannot fold the pin reset into the synchronized one
  crx_rst_mux u_test_mux (
    .rst0_n(synced),
    .rst1_n(test_rst_n),
    .select(test_mode),
    .rst_out_n(rst_out_n)
  );

endmodule
