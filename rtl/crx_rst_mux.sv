module crx_rst_mux (
  input  logic rst0_n,
  input  logic rst1_n,
  input  logic select,
  output logic rst_out_n
);

  sg13g2_mux2_1 u_cell (
    .X(rst_out_n),
    .A0(rst0_n),
    .A1(rst1_n),
    .S(select)
  );

endmodule
