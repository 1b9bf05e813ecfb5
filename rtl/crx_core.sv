module crx_core
  import crx_pkg::*;
#(
  parameter int TAPS = CRX_TAPS
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic [15:0] lane0_sample,
  input  logic        lane0_valid,
  input  logic        lane0_overflow,
  input  logic [15:0] lane1_sample,
  input  logic        lane1_valid,
  input  logic        lane1_overflow,
  input  logic [15:0] lane2_sample,
  input  logic        lane2_valid,
  input  logic        lane2_overflow,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [6:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,
  output logic        reg_ack,

  output logic [15:0] tx_data,
  output logic        tx_valid,
  input  logic        tx_phase,

  output logic        ctl_capture,
  output logic [2:0]  ctl_lane_rst,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // the port reset is taken through a synchronizer of its own, so its fan-out gets a whole period
  logic rst_n;

  crx_rst_sync u_core_rst_sync (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .test_rst_n(core_rst_n),
    .rst_out_n(rst_n)
  );

  // boundary registers, inputs
  logic [2:0][15:0] lane_sample_q;
  logic [2:0]       lane_valid_q;
  logic [2:0]       lane_overflow_q;
  logic             reg_req_q;
  logic             reg_write_q;
  logic [6:0]       reg_addr_q;
  logic [15:0]      reg_wdata_q;
  logic             tx_phase_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_sample_q <= '0;
      lane_valid_q <= '0;
      lane_overflow_q <= '0;
      reg_req_q <= 1'b0;
      reg_write_q <= 1'b0;
      reg_addr_q <= '0;
      reg_wdata_q <= '0;
      tx_phase_q <= 1'b0;
    end else begin
      lane_sample_q[0] <= lane0_sample;
      lane_sample_q[1] <= lane1_sample;
      lane_sample_q[2] <= lane2_sample;
      lane_valid_q <= {lane2_valid, lane1_valid, lane0_valid};
      lane_overflow_q <= {lane2_overflow, lane1_overflow, lane0_overflow};
      reg_req_q <= reg_req;
      reg_write_q <= reg_write;
      reg_addr_q <= reg_addr;
      reg_wdata_q <= reg_wdata;
      tx_phase_q <= tx_phase;
    end
  end

  // register file, always clocked
  logic        capture_enable;
  logic        core_reset;
  logic [2:0]  lane_reset;
  logic [23:0] sync_pattern;
  logic [4:0]  sync_length;
  logic [4:0]  sync_threshold;
  logic [2:0]  merge_window;
  logic [15:0] replay_length;
  logic [47:0] bin_mask;
  logic        capture_on;
  logic        draining;
  logic [2:0]  lane_alive;
  logic [2:0]  detect_inc;
  logic [2:0]  merge_inc;
  logic [2:0]  drop_full_inc;
  logic [2:0]  drop_old_inc;
  logic [2:0]  replay_inc;
  logic [2:0]  abort_inc;
  logic [2:0]  mask_inc;

  crx_regs u_regs (
    .clk(core_clk),
    .rst_n(rst_n),
    .reg_req(reg_req_q),
    .reg_write(reg_write_q),
    .reg_addr(reg_addr_q),
    .reg_wdata(reg_wdata_q),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack),
    .capture_enable(capture_enable),
    .core_reset(core_reset),
    .lane_reset(lane_reset),
    .sync_pattern(sync_pattern),
    .sync_length(sync_length),
    .sync_threshold(sync_threshold),
    .merge_window(merge_window),
    .replay_length(replay_length),
    .bin_mask(bin_mask),
    .capture_active(capture_on),
    .draining(draining),
    .lane_alive(lane_alive),
    .lane_overflow(lane_overflow_q),
    .detect_inc(detect_inc),
    .merge_inc(merge_inc),
    .drop_full_inc(drop_full_inc),
    .drop_old_inc(drop_old_inc),
    .replay_inc(replay_inc),
    .abort_inc(abort_inc),
    .mask_inc(mask_inc)
  );

  // capture enable, drain and datapath restart
  logic drain_idle;
  logic datapath_hold;
  logic clock_on;

  crx_capture_ctl u_capture_ctl (
    .clk(core_clk),
    .rst_n(rst_n),
    .capture_enable(capture_enable),
    .core_reset(core_reset),
    .drain_idle(drain_idle),
    .capture_on(capture_on),
    .draining(draining),
    .datapath_hold(datapath_hold),
    .clock_on(clock_on)
  );

  logic datapath_rst_request_n;
  logic datapath_rst_n;

  assign datapath_rst_request_n = rst_n && !datapath_hold;

  crx_rst_sync u_datapath_rst_sync (
    .clk(core_clk),
    .rst_in_n(datapath_rst_request_n),
    .test_mode(test_mode),
    .test_rst_n(core_rst_n),
    .rst_out_n(datapath_rst_n)
  );

  // lane resets are held one cycle here and at the chip side
  logic [2:0] lane_reset_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_reset_q <= '0;
    end else begin
      lane_reset_q <= lane_reset;
    end
  end

  // root clock gates, enable registers beside each gate on the free-running clock; the enables
  // reset to 1, so that the gates pass clock edges while the core reset is held and every flop
  // behind them sees its reset with a clock, as at the lanes' gates; they close on the first
  // edge after the reset
  localparam int GATES = 5;

  logic [GATES-1:0] gate_enable;
  logic [GATES-1:0] gated_clk;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= '1;
    end else begin
      gate_enable <= {GATES{clock_on}};
    end
  end

  for (genvar gate = 0; gate < GATES; gate++) begin : g_root_gate
    crx_clk_gate u_gate (
      .clk(core_clk),
      .enable(gate_enable[gate]),
      .scan_en(scan_en),
      .gated_clk(gated_clk[gate])
    );
  end

  logic chan_clk;
  logic detect0_clk;
  logic detect1_clk;
  logic ring_clk;
  logic playback_clk;

  assign chan_clk = gated_clk[0];
  assign detect0_clk = gated_clk[1];
  assign detect1_clk = gated_clk[2];
  assign ring_clk = gated_clk[3];
  assign playback_clk = gated_clk[4];

  // channelizer
  logic             chan_valid;
  logic [1:0]       chan_lane;
  logic [6:0]       chan_frame;
  logic [2:0]       chan_k;
  logic [15:0]      chan_lo;
  logic [15:0]      chan_hi;
  logic [2:0]       chan_frame_done;
  logic [2:0][6:0]  chan_write_index;

  crx_chan #(
    .TAPS(TAPS)
  ) u_chan (
    .clk(chan_clk),
    .rst_n(datapath_rst_n),
    .lane_rst(lane_reset_q),
    .lane_sample(lane_sample_q),
    .lane_valid(lane_valid_q),
    .chan_valid(chan_valid),
    .chan_lane(chan_lane),
    .chan_frame(chan_frame),
    .chan_k(chan_k),
    .chan_lo(chan_lo),
    .chan_hi(chan_hi),
    .frame_done(chan_frame_done),
    .write_index(chan_write_index),
    .lane_alive(lane_alive)
  );

  // detection pipes
  logic        det0_valid;
  logic [5:0]  det0_bin;
  logic [4:0]  det0_score;
  logic        det0_edge;
  logic [6:0]  det0_start;
  logic [7:0]  det0_mag;
  logic        det0_clear_busy;
  logic        det1_valid;
  logic [5:0]  det1_bin;
  logic [4:0]  det1_score;
  logic        det1_edge;
  logic [6:0]  det1_start;
  logic [7:0]  det1_mag;
  logic        det1_clear_busy;

  crx_detect #(
    .PIPE(0)
  ) u_detect0 (
    .clk(detect0_clk),
    .rst_n(datapath_rst_n),
    .chan_valid(chan_valid),
    .chan_lane(chan_lane),
    .chan_frame(chan_frame),
    .chan_k(chan_k),
    .chan_lo(chan_lo),
    .chan_hi(chan_hi),
    .lane_reset(lane_reset_q),
    .sync_pattern(sync_pattern),
    .sync_length(sync_length),
    .sync_threshold(sync_threshold),
    .clear_busy(det0_clear_busy),
    .det_valid(det0_valid),
    .det_bin(det0_bin),
    .det_score(det0_score),
    .det_edge(det0_edge),
    .det_start(det0_start),
    .det_mag(det0_mag)
  );

  crx_detect #(
    .PIPE(1)
  ) u_detect1 (
    .clk(detect1_clk),
    .rst_n(datapath_rst_n),
    .chan_valid(chan_valid),
    .chan_lane(chan_lane),
    .chan_frame(chan_frame),
    .chan_k(chan_k),
    .chan_lo(chan_lo),
    .chan_hi(chan_hi),
    .lane_reset(lane_reset_q),
    .sync_pattern(sync_pattern),
    .sync_length(sync_length),
    .sync_threshold(sync_threshold),
    .clear_busy(det1_clear_busy),
    .det_valid(det1_valid),
    .det_bin(det1_bin),
    .det_score(det1_score),
    .det_edge(det1_edge),
    .det_start(det1_start),
    .det_mag(det1_mag)
  );

  // rings
  logic        ring_rd_req;
  logic        ring_rd_ready;
  logic [5:0]  ring_rd_bin;
  logic [6:0]  ring_rd_frame;
  logic        ring_rd_valid;
  logic [15:0] ring_rd_sample;
  logic [6:0]  written_index0;
  logic [6:0]  written_index1;
  logic [6:0]  written_index2;
  logic [2:0]  frame_written;

  crx_ring u_ring (
    .clk(ring_clk),
    .rst_n(datapath_rst_n),
    .chan_valid(chan_valid),
    .chan_lane(chan_lane),
    .chan_frame(chan_frame),
    .chan_k(chan_k),
    .chan_lo(chan_lo),
    .chan_hi(chan_hi),
    .lane_reset(lane_reset_q),
    .ring_rd_req(ring_rd_req),
    .ring_rd_ready(ring_rd_ready),
    .ring_rd_bin(ring_rd_bin),
    .ring_rd_frame(ring_rd_frame),
    .ring_rd_valid(ring_rd_valid),
    .ring_rd_sample(ring_rd_sample),
    .written_index0(written_index0),
    .written_index1(written_index1),
    .written_index2(written_index2),
    .frame_written(frame_written)
  );

  // arbiter, replay slots and framer
  logic [15:0] playback_tx_data;
  logic        playback_tx_valid;

  crx_playback u_playback (
    .clk(playback_clk),
    .rst_n(datapath_rst_n),
    .det0_valid(det0_valid),
    .det0_bin(det0_bin),
    .det0_score(det0_score),
    .det0_edge(det0_edge),
    .det0_start(det0_start),
    .det0_mag(det0_mag),
    .det1_valid(det1_valid),
    .det1_bin(det1_bin),
    .det1_score(det1_score),
    .det1_edge(det1_edge),
    .det1_start(det1_start),
    .det1_mag(det1_mag),
    .lane_reset(lane_reset_q),
    .lane_alive(lane_alive),
    .capture_enable(capture_on),
    .merge_window(merge_window),
    .replay_length(replay_length),
    .bin_mask(bin_mask),
    .written_index0(written_index0),
    .written_index1(written_index1),
    .written_index2(written_index2),
    .frame_written(frame_written),
    .ring_rd_req(ring_rd_req),
    .ring_rd_ready(ring_rd_ready),
    .ring_rd_bin(ring_rd_bin),
    .ring_rd_frame(ring_rd_frame),
    .ring_rd_valid(ring_rd_valid),
    .ring_rd_sample(ring_rd_sample),
    .tx_data(playback_tx_data),
    .tx_valid(playback_tx_valid),
    .tx_phase(tx_phase_q),
    .detect_inc(detect_inc),
    .merge_inc(merge_inc),
    .drop_full_inc(drop_full_inc),
    .drop_old_inc(drop_old_inc),
    .replay_inc(replay_inc),
    .abort_inc(abort_inc),
    .mask_inc(mask_inc),
    .drain_idle(drain_idle)
  );

  // boundary registers, outputs
  // tx_valid is forced low while the playback clock is stopped, since its flops then hold their last value
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_data <= CRX_IDLE_WORD;
      tx_valid <= 1'b0;
      ctl_capture <= 1'b0;
      ctl_lane_rst <= '0;
    end else begin
      tx_data <= playback_tx_data;
      tx_valid <= playback_tx_valid && clock_on && !datapath_hold;
      ctl_capture <= capture_on;
      ctl_lane_rst <= lane_reset_q;
    end
  end

  // chains are stitched in the layout
  assign scan_out = 4'b0000;

endmodule
