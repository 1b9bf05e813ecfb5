module crx_chip (
  input  logic [7:0] adc_d0,
  input  logic       adc_clk0,
  input  logic [7:0] adc_d1,
  input  logic       adc_clk1,
  input  logic [7:0] adc_d2,
  input  logic       adc_clk2,

  input  logic       spi_clk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,

  output logic [7:0] host_d,
  output logic       host_clk_out,

  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [4:0] scan_in,
  output logic [4:0] scan_out
);

  logic [7:0]  pad_adc_d0;
  logic [7:0]  pad_adc_d1;
  logic [7:0]  pad_adc_d2;
  logic [2:0]  pad_adc_clk;
  logic        pad_spi_clk;
  logic        pad_spi_cs_n;
  logic        pad_spi_mosi;
  logic        pad_spi_miso;
  logic [7:0]  pad_host_d;
  logic        pad_host_clk_out;
  logic        pad_core_clk;
  logic        pad_rst_n;
  logic        pad_test_mode;
  logic        pad_scan_en;
  logic [4:0]  pad_scan_in;
  logic [4:0]  pad_scan_out;

  logic        core_rst_n;
  logic        host_clk;
  logic        host_clk_q;
  logic        host_rst_n;
  logic        host_q_rst_n;
  logic        host_run;
  logic        tx_phase;
  logic [2:0]  adc_rst_n;
  logic [2:0]  lane_rst_n;

  logic [15:0] lane_sample [3];
  logic [2:0]  lane_valid;
  logic [2:0]  lane_overflow;
  logic        spi_req;
  logic        spi_write;
  logic [6:0]  spi_addr;
  logic [15:0] spi_wdata;

  // core boundary, chip side
  logic [15:0] core_lane0_sample;
  logic [15:0] core_lane1_sample;
  logic [15:0] core_lane2_sample;
  logic [2:0]  core_lane_valid;
  logic [2:0]  core_lane_overflow;
  logic        core_reg_req;
  logic        core_reg_write;
  logic [6:0]  core_reg_addr;
  logic [15:0] core_reg_wdata;
  logic        core_tx_phase;
  logic [15:0] core_reg_rdata;
  logic        core_reg_ack;
  logic [15:0] core_tx_data;
  logic        core_tx_valid;
  logic        core_ctl_capture;
  logic [2:0]  core_ctl_lane_rst;
  logic [3:0]  core_scan_out;

  logic [15:0] reg_rdata;
  logic        reg_ack;
  logic [15:0] tx_data;
  logic        tx_valid;
  logic        ctl_capture;
  logic [2:0]  ctl_lane_rst;

  // west pads
  crx_pad_in u_pad_adc_d0_0 (
    .pad(adc_d0[0]),
    .data(pad_adc_d0[0])
  );

  crx_pad_in u_pad_adc_d0_1 (
    .pad(adc_d0[1]),
    .data(pad_adc_d0[1])
  );

  crx_pad_in u_pad_adc_d0_2 (
    .pad(adc_d0[2]),
    .data(pad_adc_d0[2])
  );

  crx_pad_in u_pad_adc_d0_3 (
    .pad(adc_d0[3]),
    .data(pad_adc_d0[3])
  );

  crx_pad_in u_pad_adc_clk0 (
    .pad(adc_clk0),
    .data(pad_adc_clk[0])
  );

  crx_pad_in u_pad_adc_d0_4 (
    .pad(adc_d0[4]),
    .data(pad_adc_d0[4])
  );

  crx_pad_in u_pad_adc_d0_5 (
    .pad(adc_d0[5]),
    .data(pad_adc_d0[5])
  );

  crx_pad_in u_pad_adc_d0_6 (
    .pad(adc_d0[6]),
    .data(pad_adc_d0[6])
  );

  crx_pad_in u_pad_adc_d0_7 (
    .pad(adc_d0[7]),
    .data(pad_adc_d0[7])
  );

  crx_pad_in u_pad_adc_d1_0 (
    .pad(adc_d1[0]),
    .data(pad_adc_d1[0])
  );

  crx_pad_in u_pad_adc_d1_1 (
    .pad(adc_d1[1]),
    .data(pad_adc_d1[1])
  );

  crx_pad_in u_pad_adc_d1_2 (
    .pad(adc_d1[2]),
    .data(pad_adc_d1[2])
  );

  crx_pad_in u_pad_adc_d1_3 (
    .pad(adc_d1[3]),
    .data(pad_adc_d1[3])
  );

  crx_pad_in u_pad_adc_clk1 (
    .pad(adc_clk1),
    .data(pad_adc_clk[1])
  );

  crx_pad_in u_pad_adc_d1_4 (
    .pad(adc_d1[4]),
    .data(pad_adc_d1[4])
  );

  crx_pad_in u_pad_adc_d1_5 (
    .pad(adc_d1[5]),
    .data(pad_adc_d1[5])
  );

  crx_pad_in u_pad_adc_d1_6 (
    .pad(adc_d1[6]),
    .data(pad_adc_d1[6])
  );

  crx_pad_in u_pad_adc_d1_7 (
    .pad(adc_d1[7]),
    .data(pad_adc_d1[7])
  );

  (* keep *) crx_pad_supply #(
    .KIND("vdd")
  ) u_pad_vdd_west ();

  (* keep *) crx_pad_supply #(
    .KIND("vss")
  ) u_pad_vss_west ();

  (* keep *) crx_pad_supply #(
    .KIND("iovdd")
  ) u_pad_iovdd_west ();

  (* keep *) crx_pad_supply #(
    .KIND("iovss")
  ) u_pad_iovss_west ();

  // south pads
  crx_pad_in u_pad_adc_d2_0 (
    .pad(adc_d2[0]),
    .data(pad_adc_d2[0])
  );

  crx_pad_in u_pad_adc_d2_1 (
    .pad(adc_d2[1]),
    .data(pad_adc_d2[1])
  );

  crx_pad_in u_pad_adc_d2_2 (
    .pad(adc_d2[2]),
    .data(pad_adc_d2[2])
  );

  crx_pad_in u_pad_adc_d2_3 (
    .pad(adc_d2[3]),
    .data(pad_adc_d2[3])
  );

  crx_pad_in u_pad_adc_clk2 (
    .pad(adc_clk2),
    .data(pad_adc_clk[2])
  );

  crx_pad_in u_pad_adc_d2_4 (
    .pad(adc_d2[4]),
    .data(pad_adc_d2[4])
  );

  crx_pad_in u_pad_adc_d2_5 (
    .pad(adc_d2[5]),
    .data(pad_adc_d2[5])
  );

  crx_pad_in u_pad_adc_d2_6 (
    .pad(adc_d2[6]),
    .data(pad_adc_d2[6])
  );

  crx_pad_in u_pad_adc_d2_7 (
    .pad(adc_d2[7]),
    .data(pad_adc_d2[7])
  );

  crx_pad_in u_pad_spi_clk (
    .pad(spi_clk),
    .data(pad_spi_clk)
  );

  crx_pad_in u_pad_spi_cs_n (
    .pad(spi_cs_n),
    .data(pad_spi_cs_n)
  );

  crx_pad_in u_pad_spi_mosi (
    .pad(spi_mosi),
    .data(pad_spi_mosi)
  );

  crx_pad_out u_pad_spi_miso (
    .data(pad_spi_miso),
    .pad(spi_miso)
  );

  (* keep *) crx_pad_supply #(
    .KIND("vdd")
  ) u_pad_vdd_south ();

  (* keep *) crx_pad_supply #(
    .KIND("vss")
  ) u_pad_vss_south ();

  (* keep *) crx_pad_supply #(
    .KIND("iovdd")
  ) u_pad_iovdd_south ();

  (* keep *) crx_pad_supply #(
    .KIND("iovss")
  ) u_pad_iovss_south ();

  // east pads
  crx_pad_out u_pad_host_d_0 (
    .data(pad_host_d[0]),
    .pad(host_d[0])
  );

  crx_pad_out u_pad_host_d_1 (
    .data(pad_host_d[1]),
    .pad(host_d[1])
  );

  crx_pad_out u_pad_host_d_2 (
    .data(pad_host_d[2]),
    .pad(host_d[2])
  );

  crx_pad_out u_pad_host_d_3 (
    .data(pad_host_d[3]),
    .pad(host_d[3])
  );

  crx_pad_out u_pad_host_clk_out (
    .data(pad_host_clk_out),
    .pad(host_clk_out)
  );

  crx_pad_out u_pad_host_d_4 (
    .data(pad_host_d[4]),
    .pad(host_d[4])
  );

  crx_pad_out u_pad_host_d_5 (
    .data(pad_host_d[5]),
    .pad(host_d[5])
  );

  crx_pad_out u_pad_host_d_6 (
    .data(pad_host_d[6]),
    .pad(host_d[6])
  );

  crx_pad_out u_pad_host_d_7 (
    .data(pad_host_d[7]),
    .pad(host_d[7])
  );

  (* keep *) crx_pad_supply #(
    .KIND("vdd")
  ) u_pad_vdd_east ();

  (* keep *) crx_pad_supply #(
    .KIND("vss")
  ) u_pad_vss_east ();

  (* keep *) crx_pad_supply #(
    .KIND("iovdd")
  ) u_pad_iovdd_east_0 ();

  (* keep *) crx_pad_supply #(
    .KIND("iovdd")
  ) u_pad_iovdd_east_1 ();

  (* keep *) crx_pad_supply #(
    .KIND("iovss")
  ) u_pad_iovss_east_0 ();

  (* keep *) crx_pad_supply #(
    .KIND("iovss")
  ) u_pad_iovss_east_1 ();

  // north pads
  crx_pad_in u_pad_core_clk (
    .pad(core_clk),
    .data(pad_core_clk)
  );

  crx_pad_in u_pad_rst_n (
    .pad(rst_n),
    .data(pad_rst_n)
  );

  crx_pad_in u_pad_test_mode (
    .pad(test_mode),
    .data(pad_test_mode)
  );

  crx_pad_in u_pad_scan_en (
    .pad(scan_en),
    .data(pad_scan_en)
  );

  crx_pad_in u_pad_scan_in_0 (
    .pad(scan_in[0]),
    .data(pad_scan_in[0])
  );

  crx_pad_in u_pad_scan_in_1 (
    .pad(scan_in[1]),
    .data(pad_scan_in[1])
  );

  crx_pad_in u_pad_scan_in_2 (
    .pad(scan_in[2]),
    .data(pad_scan_in[2])
  );

  crx_pad_in u_pad_scan_in_3 (
    .pad(scan_in[3]),
    .data(pad_scan_in[3])
  );

  crx_pad_in u_pad_scan_in_4 (
    .pad(scan_in[4]),
    .data(pad_scan_in[4])
  );

  crx_pad_out u_pad_scan_out_0 (
    .data(pad_scan_out[0]),
    .pad(scan_out[0])
  );

  crx_pad_out u_pad_scan_out_1 (
    .data(pad_scan_out[1]),
    .pad(scan_out[1])
  );

  crx_pad_out u_pad_scan_out_2 (
    .data(pad_scan_out[2]),
    .pad(scan_out[2])
  );

  crx_pad_out u_pad_scan_out_3 (
    .data(pad_scan_out[3]),
    .pad(scan_out[3])
  );

  crx_pad_out u_pad_scan_out_4 (
    .data(pad_scan_out[4]),
    .pad(scan_out[4])
  );

  (* keep *) crx_pad_supply #(
    .KIND("vdd")
  ) u_pad_vdd_north ();

  (* keep *) crx_pad_supply #(
    .KIND("vss")
  ) u_pad_vss_north ();

  (* keep *) crx_pad_supply #(
    .KIND("iovdd")
  ) u_pad_iovdd_north ();

  (* keep *) crx_pad_supply #(
    .KIND("iovss")
  ) u_pad_iovss_north ();

  // clocks and resets
  crx_clk_rst u_clk_rst (
    .core_clk(pad_core_clk),
    .rst_n(pad_rst_n),
    .test_mode(pad_test_mode),
    .adc_clk(pad_adc_clk),
    .lane_rst(ctl_lane_rst),
    .core_rst_n(core_rst_n),
    .host_clk(host_clk),
    .host_clk_q(host_clk_q),
    .host_rst_n(host_rst_n),
    .host_q_rst_n(host_q_rst_n),
    .host_run(host_run),
    .tx_phase(tx_phase),
    .adc_rst_n(adc_rst_n),
    .lane_rst_n(lane_rst_n)
  );

  // lane receivers
  crx_lane_rx u_lane0 (
    .adc_clk(pad_adc_clk[0]),
    .adc_d(pad_adc_d0),
    .adc_rst_n(adc_rst_n[0]),
    .scan_en(pad_scan_en),
    .core_clk(pad_core_clk),
    .core_rst_n(lane_rst_n[0]),
    .capture(ctl_capture),
    .sample(lane_sample[0]),
    .valid(lane_valid[0]),
    .overflow(lane_overflow[0])
  );

  crx_lane_rx u_lane1 (
    .adc_clk(pad_adc_clk[1]),
    .adc_d(pad_adc_d1),
    .adc_rst_n(adc_rst_n[1]),
    .scan_en(pad_scan_en),
    .core_clk(pad_core_clk),
    .core_rst_n(lane_rst_n[1]),
    .capture(ctl_capture),
    .sample(lane_sample[1]),
    .valid(lane_valid[1]),
    .overflow(lane_overflow[1])
  );

  crx_lane_rx u_lane2 (
    .adc_clk(pad_adc_clk[2]),
    .adc_d(pad_adc_d2),
    .adc_rst_n(adc_rst_n[2]),
    .scan_en(pad_scan_en),
    .core_clk(pad_core_clk),
    .core_rst_n(lane_rst_n[2]),
    .capture(ctl_capture),
    .sample(lane_sample[2]),
    .valid(lane_valid[2]),
    .overflow(lane_overflow[2])
  );

  // register access
  crx_spi u_spi (
    .spi_clk(pad_spi_clk),
    .spi_cs_n(pad_spi_cs_n),
    .spi_mosi(pad_spi_mosi),
    .spi_miso(pad_spi_miso),
    .rst_n(pad_rst_n),
    .test_mode(pad_test_mode),
    .core_clk(pad_core_clk),
    .core_rst_n(core_rst_n),
    .reg_req(spi_req),
    .reg_write(spi_write),
    .reg_addr(spi_addr),
    .reg_wdata(spi_wdata),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack)
  );

  // host port
  crx_host_tx u_host_tx (
    .core_clk(pad_core_clk),
    .core_rst_n(core_rst_n),
    .tx_data(tx_data),
    .tx_valid(tx_valid),
    .tx_phase(core_tx_phase),
    .host_clk(host_clk),
    .host_rst_n(host_rst_n),
    .host_clk_q(host_clk_q),
    .host_q_rst_n(host_q_rst_n),
    .host_run(host_run),
    .host_d(pad_host_d),
    .host_clk_out(pad_host_clk_out)
  );

  // core boundary registers, both directions
  always_ff @(posedge pad_core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_lane0_sample <= '0;
      core_lane1_sample <= '0;
      core_lane2_sample <= '0;
      core_lane_valid <= '0;
      core_lane_overflow <= '0;
      core_reg_req <= 1'b0;
      core_reg_write <= 1'b0;
      core_reg_addr <= '0;
      core_reg_wdata <= '0;
      core_tx_phase <= 1'b0;
      reg_rdata <= '0;
      reg_ack <= 1'b0;
      tx_data <= '0;
      tx_valid <= 1'b0;
      ctl_capture <= 1'b0;
      ctl_lane_rst <= '0;
    end else begin
      core_lane0_sample <= lane_sample[0];
      core_lane1_sample <= lane_sample[1];
      core_lane2_sample <= lane_sample[2];
      core_lane_valid <= lane_valid;
      core_lane_overflow <= lane_overflow;
      core_reg_req <= spi_req;
      core_reg_write <= spi_write;
      core_reg_addr <= spi_addr;
      core_reg_wdata <= spi_wdata;
      core_tx_phase <= tx_phase;
      reg_rdata <= core_reg_rdata;
      reg_ack <= core_reg_ack;
      tx_data <= core_tx_data;
      tx_valid <= core_tx_valid;
      ctl_capture <= core_ctl_capture;
      ctl_lane_rst <= core_ctl_lane_rst;
    end
  end

  crx_core u_core (
    .core_clk(pad_core_clk),
    .core_rst_n(core_rst_n),
    .lane0_sample(core_lane0_sample),
    .lane0_valid(core_lane_valid[0]),
    .lane0_overflow(core_lane_overflow[0]),
    .lane1_sample(core_lane1_sample),
    .lane1_valid(core_lane_valid[1]),
    .lane1_overflow(core_lane_overflow[1]),
    .lane2_sample(core_lane2_sample),
    .lane2_valid(core_lane_valid[2]),
    .lane2_overflow(core_lane_overflow[2]),
    .reg_req(core_reg_req),
    .reg_write(core_reg_write),
    .reg_addr(core_reg_addr),
    .reg_wdata(core_reg_wdata),
    .reg_rdata(core_reg_rdata),
    .reg_ack(core_reg_ack),
    .tx_data(core_tx_data),
    .tx_valid(core_tx_valid),
    .tx_phase(core_tx_phase),
    .ctl_capture(core_ctl_capture),
    .ctl_lane_rst(core_ctl_lane_rst),
    .scan_en(pad_scan_en),
    .test_mode(pad_test_mode),
    .scan_in(pad_scan_in[3:0]),
    .scan_out(core_scan_out)
  );

  // chains 0 to 3 leave through the core, chain 4 is stitched in layout
  assign pad_scan_out[3:0] = core_scan_out;
  assign pad_scan_out[4] = 1'b0;

endmodule
