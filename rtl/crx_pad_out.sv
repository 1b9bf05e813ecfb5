module crx_pad_out (
  input  logic data,
  output wire  pad
);

  // 16 mA drive for the 10 pF board load
  (* keep *) sg13g2_IOPadOut16mA u_cell (
    .pad(pad),
    .c2p(data)
  );

endmodule
