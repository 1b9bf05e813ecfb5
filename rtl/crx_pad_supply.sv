module crx_pad_supply #(
  parameter string KIND = "vdd"
) ();

  if (KIND == "vdd") begin : g_vdd
    (* keep *) sg13g2_IOPadVdd u_cell ();
  end else if (KIND == "vss") begin : g_vss
    (* keep *) sg13g2_IOPadVss u_cell ();
  end else if (KIND == "iovdd") begin : g_iovdd
    (* keep *) sg13g2_IOPadIOVdd u_cell ();
  end else begin : g_iovss
    (* keep *) sg13g2_IOPadIOVss u_cell ();
  end

endmodule
