module crx_host_tx
  import crx_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [15:0] tx_data,
  input  logic        tx_valid,
  input  logic        tx_phase,

  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        host_clk_q,
  input  logic        host_q_rst_n,
  input  logic        host_run,
  output logic [7:0]  host_d,
  output logic        host_clk_out
);

  logic [2:0]  phase_delay;
  logic [15:0] word;
  logic [7:0]  low_byte;
  logic        host_clk_n;
  logic        host_clk_q_n;

  // the core moves its word one cycle after tx_phase and presents it one cycle later,
  // so the port register holds it three cycles after tx_phase
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase_delay <= '0;
      word <= CRX_IDLE_WORD;
    end else begin
      phase_delay <= {phase_delay[1:0], tx_phase};
      if (phase_delay[2]) begin
        word <= tx_valid ? tx_data : CRX_IDLE_WORD;
      end
    end
  end

  // word is stable for two core_clk cycles on either side of this edge
  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      low_byte <= 8'hFF;
    end else begin
      low_byte <= word[7:0];
    end
  end

  crx_clk_inv u_host_clk_inv (
    .clk(host_clk),
    .clk_n(host_clk_n)
  );

  crx_clk_inv u_host_clk_q_inv (
    .clk(host_clk_q),
    .clk_n(host_clk_q_n)
  );

  // high byte on the rising edge, low byte on the falling edge
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_data
    crx_ddr_out u_ddr (
      .clk(host_clk),
      .clk_n(host_clk_n),
      .rst_n(host_rst_n),
      .rise_data(word[8 + bit_index]),
      .fall_data(low_byte[bit_index]),
      .enable(host_run),
      .q(host_d[bit_index])
    );
  end

  // forwarded clock, the same pair with constant data
  crx_ddr_out u_clk_ddr (
    .clk(host_clk_q),
    .clk_n(host_clk_q_n),
    .rst_n(host_q_rst_n),
    .rise_data(1'b1),
    .fall_data(1'b0),
    .enable(host_run),
    .q(host_clk_out)
  );

endmodule
