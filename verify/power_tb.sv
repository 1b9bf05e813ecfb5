`timescale 1ns/1ps

module crx_power_tb;

  crx_tb bench();

  // The run stops at the end of the bench's activity window, so that the
  // simulator's activity covers the window alone.
  longint end_ns;

  initial begin
    if (!$value$plusargs("activity_end_ns=%d", end_ns)) begin
      $error("no +activity_end_ns");
      $finish;
    end
    #(end_ns);
    $display("ACTIVITY END %0d", longint'($realtime));
    $finish;
  end

endmodule
