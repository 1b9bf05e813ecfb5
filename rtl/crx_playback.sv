module crx_playback (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        det0_valid,
  input  logic [5:0]  det0_bin,
  input  logic [4:0]  det0_score,
  input  logic        det0_edge,
  input  logic [6:0]  det0_start,
  input  logic [7:0]  det0_mag,
  input  logic        det1_valid,
  input  logic [5:0]  det1_bin,
  input  logic [4:0]  det1_score,
  input  logic        det1_edge,
  input  logic [6:0]  det1_start,
  input  logic [7:0]  det1_mag,

  input  logic [2:0]  lane_reset,
  input  logic [2:0]  lane_alive,
  input  logic        capture_enable,
  input  logic [2:0]  merge_window,
  input  logic [15:0] replay_length,
  input  logic [47:0] bin_mask,

  input  logic [6:0]  written_index0,
  input  logic [6:0]  written_index1,
  input  logic [6:0]  written_index2,
  input  logic [2:0]  frame_written,

  output logic        ring_rd_req,
  input  logic        ring_rd_ready,
  output logic [5:0]  ring_rd_bin,
  output logic [6:0]  ring_rd_frame,
  input  logic        ring_rd_valid,
  input  logic [15:0] ring_rd_sample,

  output logic [15:0] tx_data,
  output logic        tx_valid,
  input  logic        tx_phase,

  output logic [2:0]  detect_inc,
  output logic [2:0]  merge_inc,
  output logic [2:0]  drop_full_inc,
  output logic [2:0]  drop_old_inc,
  output logic [2:0]  replay_inc,
  output logic [2:0]  abort_inc,
  output logic [2:0]  mask_inc,
  output logic        drain_idle
);

  logic [3:0]       grant;
  logic [2:0]       grant_entry;
  logic [5:0]       grant_bin;
  logic [6:0]       grant_start;
  logic             grant_edge;
  logic [15:0]      grant_length;
  logic [2:0]       lane_off;
  logic             capture_on;
  logic             arbiter_empty;

  logic [3:0]       slot_busy;
  logic [3:0]       slot_eligible;
  logic [3:0]       slot_abort;
  logic [3:0]       slot_last;
  logic [3:0]       slot_first;
  logic [3:0]       slot_edge;
  logic [3:0][6:0]  slot_age;
  logic [3:0][7:0]  slot_credit;
  logic [3:0][6:0]  slot_length;
  logic [3:0][5:0]  slot_bin;
  logic [3:0][6:0]  slot_next;
  logic [3:0]       slot_take;
  logic [3:0]       slot_release;
  logic [3:0][2:0]  slot_release_index;

  logic             framer_idle;
  logic             framer_abort;

  crx_arbiter u_arbiter (
    .clk                (clk),
    .rst_n              (rst_n),
    .det0_valid         (det0_valid),
    .det0_bin           (det0_bin),
    .det0_score         (det0_score),
    .det0_edge          (det0_edge),
    .det0_start         (det0_start),
    .det0_mag           (det0_mag),
    .det1_valid         (det1_valid),
    .det1_bin           (det1_bin),
    .det1_score         (det1_score),
    .det1_edge          (det1_edge),
    .det1_start         (det1_start),
    .det1_mag           (det1_mag),
    .written_index0     (written_index0),
    .written_index1     (written_index1),
    .written_index2     (written_index2),
    .frame_written      (frame_written),
    .lane_reset         (lane_reset),
    .lane_alive         (lane_alive),
    .capture_enable     (capture_enable),
    .merge_window       (merge_window),
    .replay_length      (replay_length),
    .bin_mask           (bin_mask),
    .slot_busy          (slot_busy),
    .slot_release       (slot_release),
    .slot_release_index (slot_release_index),
    .grant              (grant),
    .grant_entry        (grant_entry),
    .grant_bin          (grant_bin),
    .grant_start        (grant_start),
    .grant_edge         (grant_edge),
    .grant_length       (grant_length),
    .lane_off           (lane_off),
    .capture_on         (capture_on),
    .empty              (arbiter_empty),
    .detect_inc         (detect_inc),
    .merge_inc          (merge_inc),
    .drop_full_inc      (drop_full_inc),
    .drop_old_inc       (drop_old_inc),
    .replay_inc         (replay_inc),
    .mask_inc           (mask_inc)
  );

  crx_replay u_replay0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .grant          (grant[0]),
    .grant_entry    (grant_entry),
    .grant_bin      (grant_bin),
    .grant_start    (grant_start),
    .grant_edge     (grant_edge),
    .grant_length   (grant_length),
    .written_index0 (written_index0),
    .written_index1 (written_index1),
    .written_index2 (written_index2),
    .frame_written  (frame_written),
    .lane_off       (lane_off),
    .take           (slot_take[0]),
    .busy           (slot_busy[0]),
    .eligible       (slot_eligible[0]),
    .aborting       (slot_abort[0]),
    .last           (slot_last[0]),
    .first          (slot_first[0]),
    .edge_channel   (slot_edge[0]),
    .age            (slot_age[0]),
    .credit_view    (slot_credit[0]),
    .length         (slot_length[0]),
    .bin            (slot_bin[0]),
    .next           (slot_next[0]),
    .release_entry  (slot_release[0]),
    .release_index  (slot_release_index[0])
  );

  crx_replay u_replay1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .grant          (grant[1]),
    .grant_entry    (grant_entry),
    .grant_bin      (grant_bin),
    .grant_start    (grant_start),
    .grant_edge     (grant_edge),
    .grant_length   (grant_length),
    .written_index0 (written_index0),
    .written_index1 (written_index1),
    .written_index2 (written_index2),
    .frame_written  (frame_written),
    .lane_off       (lane_off),
    .take           (slot_take[1]),
    .busy           (slot_busy[1]),
    .eligible       (slot_eligible[1]),
    .aborting       (slot_abort[1]),
    .last           (slot_last[1]),
    .first          (slot_first[1]),
    .edge_channel   (slot_edge[1]),
    .age            (slot_age[1]),
    .credit_view    (slot_credit[1]),
    .length         (slot_length[1]),
    .bin            (slot_bin[1]),
    .next           (slot_next[1]),
    .release_entry  (slot_release[1]),
    .release_index  (slot_release_index[1])
  );

  crx_replay u_replay2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .grant          (grant[2]),
    .grant_entry    (grant_entry),
    .grant_bin      (grant_bin),
    .grant_start    (grant_start),
    .grant_edge     (grant_edge),
    .grant_length   (grant_length),
    .written_index0 (written_index0),
    .written_index1 (written_index1),
    .written_index2 (written_index2),
    .frame_written  (frame_written),
    .lane_off       (lane_off),
    .take           (slot_take[2]),
    .busy           (slot_busy[2]),
    .eligible       (slot_eligible[2]),
    .aborting       (slot_abort[2]),
    .last           (slot_last[2]),
    .first          (slot_first[2]),
    .edge_channel   (slot_edge[2]),
    .age            (slot_age[2]),
    .credit_view    (slot_credit[2]),
    .length         (slot_length[2]),
    .bin            (slot_bin[2]),
    .next           (slot_next[2]),
    .release_entry  (slot_release[2]),
    .release_index  (slot_release_index[2])
  );

  crx_replay u_replay3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .grant          (grant[3]),
    .grant_entry    (grant_entry),
    .grant_bin      (grant_bin),
    .grant_start    (grant_start),
    .grant_edge     (grant_edge),
    .grant_length   (grant_length),
    .written_index0 (written_index0),
    .written_index1 (written_index1),
    .written_index2 (written_index2),
    .frame_written  (frame_written),
    .lane_off       (lane_off),
    .take           (slot_take[3]),
    .busy           (slot_busy[3]),
    .eligible       (slot_eligible[3]),
    .aborting       (slot_abort[3]),
    .last           (slot_last[3]),
    .first          (slot_first[3]),
    .edge_channel   (slot_edge[3]),
    .age            (slot_age[3]),
    .credit_view    (slot_credit[3]),
    .length         (slot_length[3]),
    .bin            (slot_bin[3]),
    .next           (slot_next[3]),
    .release_entry  (slot_release[3]),
    .release_index  (slot_release_index[3])
  );

  crx_framer u_framer (
    .clk            (clk),
    .rst_n          (rst_n),
    .slot_eligible  (slot_eligible),
    .slot_abort     (slot_abort),
    .slot_last      (slot_last),
    .slot_first     (slot_first),
    .slot_edge      (slot_edge),
    .slot_age       (slot_age),
    .slot_credit    (slot_credit),
    .slot_length    (slot_length),
    .slot_bin       (slot_bin),
    .slot_next      (slot_next),
    .slot_take      (slot_take),
    .written_index0 (written_index0),
    .written_index1 (written_index1),
    .written_index2 (written_index2),
    .ring_rd_req    (ring_rd_req),
    .ring_rd_ready  (ring_rd_ready),
    .ring_rd_bin    (ring_rd_bin),
    .ring_rd_frame  (ring_rd_frame),
    .ring_rd_valid  (ring_rd_valid),
    .ring_rd_sample (ring_rd_sample),
    .tx_data        (tx_data),
    .tx_valid       (tx_valid),
    .tx_phase       (tx_phase),
    .abort_inc      (framer_abort),
    .idle           (framer_idle)
  );

  assign abort_inc = {2'b00, framer_abort};

  // capture may stop once no detection is on its way and nothing is granted, replaying or queued for
  // the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_idle <= 1'b0;
    end else begin
      drain_idle <= !capture_on && arbiter_empty && !(|slot_busy) && !(|grant) && framer_idle;
    end
  end

endmodule
