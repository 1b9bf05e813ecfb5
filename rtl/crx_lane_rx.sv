module crx_lane_rx (
  input  logic        adc_clk,
  input  logic [7:0]  adc_d,
  input  logic        adc_rst_n,
  input  logic        scan_en,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        capture,
  output logic [15:0] sample,
  output logic        valid,
  output logic        overflow
);

  logic        capture_sync;
  logic        gate_enable;
  logic        capture_clk;
  logic [15:0] captured;
  logic        primed;
  logic        captured_valid;
  logic        write_en;
  logic        write_full;
  logic        write_overflow;

  // capture enable and root gate, on the free-running clock
  crx_sync u_capture_sync (
    .clk(adc_clk),
    .rst_n(adc_rst_n),
    .async_in(capture),
    .sync_out(capture_sync)
  );

  // the gate is open during reset so that the gated registers see clock edges while reset is low
  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= capture_sync;
    end
  end

  crx_clk_gate u_clk_gate (
    .clk(adc_clk),
    .enable(gate_enable),
    .scan_en(scan_en),
    .gated_clk(capture_clk)
  );

  // pad capture
  crx_lane_capture u_capture (
    .capture_clk(capture_clk),
    .rst_n(adc_rst_n),
    .adc_d(adc_d),
    .sample(captured)
  );

  // capture_sync falls one edge before the gate closes, so the last gated edge
  // writes nothing and clears the overflow flag
  always_ff @(posedge capture_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      primed <= 1'b0;
      captured_valid <= 1'b0;
      write_overflow <= 1'b0;
    end else begin
      primed <= capture_sync;
      captured_valid <= primed & capture_sync;
      write_overflow <= write_en & write_full;
    end
  end

  assign write_en = captured_valid & capture_sync;

  crx_async_fifo #(
    .WIDTH(16)
  ) u_fifo (
    .write_clk(capture_clk),
    .write_rst_n(adc_rst_n),
    .write_en(write_en),
    .write_data(captured),
    .write_full(write_full),
    .read_clk(core_clk),
    .read_rst_n(core_rst_n),
    .read_data(sample),
    .read_valid(valid)
  );

  crx_sync u_overflow_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .async_in(write_overflow),
    .sync_out(overflow)
  );

endmodule
