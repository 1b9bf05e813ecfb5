module crx_clk_rst (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic [2:0] adc_clk,
  input  logic [2:0] lane_rst,

  output logic       core_rst_n,
  output logic       host_clk,
  output logic       host_clk_q,
  output logic       host_rst_n,
  output logic       host_q_rst_n,
  output logic       host_run,
  output logic       tx_phase,
  output logic [2:0] adc_rst_n,
  output logic [2:0] lane_rst_n
);

  logic [1:0] divide_count;
  logic       divided_clk;
  logic       divided_clk_q;
  logic [2:0] start_count;

  crx_rst_sync u_core_rst_sync (
    .clk(core_clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_out_n(core_rst_n)
  );

  // divide by four
  // the count leaves reset at 1, so the first host_clk pulse has its full width
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      divide_count <= 2'd1;
      divided_clk <= 1'b0;
      divided_clk_q <= 1'b0;
      tx_phase <= 1'b0;
    end else begin
      divide_count <= divide_count + 2'd1;
      divided_clk <= divide_count == 2'd3 || divide_count == 2'd0;
      divided_clk_q <= divided_clk;
      tx_phase <= divide_count == 2'd0 && host_run;
    end
  end

  // host port start, four host_clk cycles after reset
  // the host registers have then left reset and run, whatever state they started in, and
  // host_run rises while host_clk_q is low, so host_clk_out starts with a whole pulse
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      start_count <= '0;
      host_run <= 1'b0;
    end else if (divide_count == 2'd3) begin
      if (start_count != 3'd4) begin
        start_count <= start_count + 3'd1;
      end else begin
        host_run <= 1'b1;
      end
    end
  end

  // test clock muxes
  crx_clk_mux u_host_clk_mux (
    .clk0(divided_clk),
    .clk1(core_clk),
    .select(test_mode),
    .clk_out(host_clk)
  );

  crx_clk_mux u_host_clk_q_mux (
    .clk0(divided_clk_q),
    .clk1(core_clk),
    .select(test_mode),
    .clk_out(host_clk_q)
  );

  // host resets
  // host_clk_q starts a core cycle after host_clk, so the forwarded clock pair always leaves reset last
  crx_rst_sync u_host_rst_sync (
    .clk(host_clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_out_n(host_rst_n)
  );

  crx_rst_sync u_host_q_rst_sync (
    .clk(host_clk_q),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_out_n(host_q_rst_n)
  );

  // lane resets, one synchronizer per side
  for (genvar lane = 0; lane < 3; lane++) begin : g_lane
    logic lane_request_n;

    assign lane_request_n = rst_n & ~lane_rst[lane];

    crx_rst_sync u_adc_rst_sync (
      .clk(adc_clk[lane]),
      .rst_in_n(lane_request_n),
      .test_mode(test_mode),
      .test_rst_n(rst_n),
      .rst_out_n(adc_rst_n[lane])
    );

    crx_rst_sync u_lane_rst_sync (
      .clk(core_clk),
      .rst_in_n(lane_request_n),
      .test_mode(test_mode),
      .test_rst_n(rst_n),
      .rst_out_n(lane_rst_n[lane])
    );
  end

endmodule
