module crx_lane_capture (
  input  logic        capture_clk,
  input  logic        rst_n,
  input  logic [7:0]  adc_d,
  output logic [15:0] sample
);

  logic       capture_clk_n;
  logic [7:0] capture_i;
  logic [7:0] capture_q;

  crx_clk_inv u_clk_inv (
    .clk(capture_clk),
    .clk_n(capture_clk_n)
  );

  // i on the rising edge
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_i <= '0;
    end else begin
      capture_i <= adc_d;
    end
  end

  // q on the falling edge
  always_ff @(posedge capture_clk_n or negedge rst_n) begin
    if (!rst_n) begin
      capture_q <= '0;
    end else begin
      capture_q <= adc_d;
    end
  end

  // q joins its i within the low phase
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
    end else begin
      sample <= {capture_i, capture_q};
    end
  end

endmodule
