module crx_pad_in (
  input  wire  pad,
  output logic data
);

  (* keep *) sg13g2_IOPadIn u_cell (
    .pad(pad),
    .p2c(data)
  );

endmodule
