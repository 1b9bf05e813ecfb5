module crx_ring (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        chan_valid,
  input  logic [1:0]  chan_lane,
  input  logic [6:0]  chan_frame,
  input  logic [2:0]  chan_k,
  input  logic [15:0] chan_lo,
  input  logic [15:0] chan_hi,
  input  logic [2:0]  lane_reset,

  input  logic        ring_rd_req,
  output logic        ring_rd_ready,
  input  logic [5:0]  ring_rd_bin,
  input  logic [6:0]  ring_rd_frame,
  output logic        ring_rd_valid,
  output logic [15:0] ring_rd_sample,

  output logic [6:0]  written_index0,
  output logic [6:0]  written_index1,
  output logic [6:0]  written_index2,
  output logic [2:0]  frame_written
);

  // input registers
  logic        beat_valid;
  logic [1:0]  beat_lane;
  logic [6:0]  beat_frame;
  logic [2:0]  beat_k;
  logic [15:0] beat_lo;
  logic [15:0] beat_hi;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_lane <= 2'd0;
      beat_frame <= 7'd0;
      beat_k <= 3'd0;
    end else begin
      beat_valid <= chan_valid;
      beat_lane <= chan_lane;
      beat_frame <= chan_frame;
      beat_k <= chan_k;
    end
  end

  always_ff @(posedge clk) begin
    beat_lo <= chan_lo;
    beat_hi <= chan_hi;
  end

  // word assembly
  logic [15:0] collect_lo [3];
  logic [15:0] collect_hi [3];
  logic        beat_closes_word;

  assign beat_closes_word = beat_valid && beat_k[1:0] == 2'd3;

  always_ff @(posedge clk) begin
    if (beat_valid && !beat_closes_word) begin
      collect_lo[beat_k[1:0]] <= beat_lo;
      collect_hi[beat_k[1:0]] <= beat_hi;
    end
  end

  // write stage
  logic        write_valid;
  logic [1:0]  write_lane;
  logic [7:0]  write_address;
  logic        write_last;
  logic [6:0]  write_frame;
  logic [63:0] write_lo;
  logic [63:0] write_hi;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_lane <= 2'd0;
      write_address <= 8'd0;
      write_last <= 1'b0;
      write_frame <= 7'd0;
    end else begin
      write_valid <= beat_closes_word;
      write_lane <= beat_lane;
      write_address <= {beat_frame, beat_k[2]};
      write_last <= beat_k[2];
      write_frame <= beat_frame;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_closes_word) begin
      write_lo <= {beat_lo, collect_lo[2], collect_lo[1], collect_lo[0]};
      write_hi <= {beat_hi, collect_hi[2], collect_hi[1], collect_hi[0]};
    end
  end

  // frames written per lane
  logic [6:0] written_index [3];
  logic [2:0] reset_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_written <= 3'b000;
      reset_held <= 3'b000;
      for (int lane = 0; lane < 3; lane++) begin
        written_index[lane] <= 7'd0;
      end
    end else begin
      // A lane reset restarts the lane's index at 0, and frames of the old time base still on their
      // way count no more. The index clears a cycle after the lane stops for the replay slots, so
      // that a record taken in that cycle still carries the old time base with its old samples.
      reset_held <= lane_reset;
      for (int lane = 0; lane < 3; lane++) begin
        frame_written[lane] <= write_valid && write_last && write_lane == 2'(lane) && !reset_held[lane];
        if (reset_held[lane]) begin
          written_index[lane] <= 7'd0;
        end else if (write_valid && write_last && write_lane == 2'(lane)) begin
          written_index[lane] <= write_frame + 7'd1;
        end
      end
    end
  end

  assign written_index0 = written_index[0];
  assign written_index1 = written_index[1];
  assign written_index2 = written_index[2];

  // read requests yield to the write that the current beat schedules
  logic       read_valid;
  logic [2:0] read_ring;
  logic [7:0] read_address;
  logic [1:0] read_select;
  logic       read_accept;

  assign ring_rd_ready = !(beat_closes_word && beat_lane == ring_rd_bin[5:4]);
  assign read_accept = ring_rd_req && ring_rd_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_ring <= 3'd0;
      read_address <= 8'd0;
      read_select <= 2'd0;
    end else begin
      read_valid <= read_accept;
      read_ring <= ring_rd_bin[5:3];
      read_address <= {ring_rd_frame, ring_rd_bin[2]};
      read_select <= ring_rd_bin[1:0];
    end
  end

  // bin and ring of each read, aligned with the read registers
  logic       select_valid [2];
  logic [2:0] select_ring [2];
  logic [1:0] select_lane [2];

  // macros
  logic [5:0]  ram_read;
  logic [5:0]  ram_write;
  logic [7:0]  ram_address [6];
  logic [63:0] ram_write_data [6];
  logic [15:0] ram_read_sample [6];

  always_comb begin
    for (int ring = 0; ring < 6; ring++) begin
      ram_write[ring] = write_valid && write_lane == 2'(ring / 2);
      ram_read[ring] = read_valid && read_ring == 3'(ring);
      ram_address[ring] = ram_write[ring] ? write_address : read_address;
      ram_write_data[ring] = (ring % 2 == 1) ? write_hi : write_lo;
    end
  end

  crx_ring_ram u_ring0 (
    .clk         (clk),
    .read        (ram_read[0]),
    .write       (ram_write[0]),
    .address     (ram_address[0]),
    .write_data  (ram_write_data[0]),
    .select      (select_lane[1]),
    .read_sample (ram_read_sample[0])
  );

  crx_ring_ram u_ring1 (
    .clk         (clk),
    .read        (ram_read[1]),
    .write       (ram_write[1]),
    .address     (ram_address[1]),
    .write_data  (ram_write_data[1]),
    .select      (select_lane[1]),
    .read_sample (ram_read_sample[1])
  );

  crx_ring_ram u_ring2 (
    .clk         (clk),
    .read        (ram_read[2]),
    .write       (ram_write[2]),
    .address     (ram_address[2]),
    .write_data  (ram_write_data[2]),
    .select      (select_lane[1]),
    .read_sample (ram_read_sample[2])
  );

  crx_ring_ram u_ring3 (
    .clk         (clk),
    .read        (ram_read[3]),
    .write       (ram_write[3]),
    .address     (ram_address[3]),
    .write_data  (ram_write_data[3]),
    .select      (select_lane[1]),
    .read_sample (ram_read_sample[3])
  );

  crx_ring_ram u_ring4 (
    .clk         (clk),
    .read        (ram_read[4]),
    .write       (ram_write[4]),
    .address     (ram_address[4]),
    .write_data  (ram_write_data[4]),
    .select      (select_lane[1]),
    .read_sample (ram_read_sample[4])
  );

  crx_ring_ram u_ring5 (
    .clk         (clk),
    .read        (ram_read[5]),
    .write       (ram_write[5]),
    .address     (ram_address[5]),
    .write_data  (ram_write_data[5]),
    .select      (select_lane[1]),
    .read_sample (ram_read_sample[5])
  );

  // ring selection of the sample, two cycles behind the macro access
  logic [15:0] selected_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 2; stage++) begin
        select_valid[stage] <= 1'b0;
        select_ring[stage] <= 3'd0;
        select_lane[stage] <= 2'd0;
      end
      ring_rd_valid <= 1'b0;
    end else begin
      select_valid[0] <= read_valid;
      select_ring[0] <= read_ring;
      select_lane[0] <= read_select;
      select_valid[1] <= select_valid[0];
      select_ring[1] <= select_ring[0];
      select_lane[1] <= select_lane[0];
      ring_rd_valid <= select_valid[1];
    end
  end

  always_comb begin
    case (select_ring[1])
      3'd0: selected_sample = ram_read_sample[0];
      3'd1: selected_sample = ram_read_sample[1];
      3'd2: selected_sample = ram_read_sample[2];
      3'd3: selected_sample = ram_read_sample[3];
      3'd4: selected_sample = ram_read_sample[4];
      default: selected_sample = ram_read_sample[5];
    endcase
  end

  always_ff @(posedge clk) begin
    if (select_valid[1]) begin
      ring_rd_sample <= selected_sample;
    end
  end

endmodule
