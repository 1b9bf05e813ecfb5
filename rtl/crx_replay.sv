module crx_replay (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        grant,
  input  logic [2:0]  grant_entry,
  input  logic [5:0]  grant_bin,
  input  logic [6:0]  grant_start,
  input  logic        grant_edge,
  input  logic [15:0] grant_length,

  input  logic [6:0]  written_index0,
  input  logic [6:0]  written_index1,
  input  logic [6:0]  written_index2,
  input  logic [2:0]  frame_written,
  input  logic [2:0]  lane_off,

  input  logic        take,

  output logic        busy,
  output logic        eligible,
  output logic        aborting,
  output logic        last,
  output logic        first,
  output logic        edge_channel,
  output logic [6:0]  age,
  output logic [7:0]  credit_view,
  output logic [6:0]  length,
  output logic [5:0]  bin,
  output logic [6:0]  next,
  output logic        release_entry,
  output logic [2:0]  release_index
);

  localparam logic [7:0] CREDIT_START = 8'd128;
  localparam logic [7:0] CREDIT_CAP = 8'd128;
  localparam logic [6:0] OVERRUN_AGE = 7'd127;

  logic [2:0]  entry;
  logic [7:0]  credit;
  logic [15:0] remaining;
  logic        abort_pending;
  logic        catching_up;

  // age of the next sample in its own lane
  logic [6:0] lane_index;
  logic       lane_tick;
  logic       lane_stopped;
  logic [6:0] age_now;
  logic [3:0] ticks;
  logic [3:0] stopped;

  // bins 48 to 63 never occur; their lane reads as stopped
  assign ticks = {1'b0, frame_written};
  assign stopped = {1'b1, lane_off};

  always_comb begin
    case (bin[5:4])
      2'd0: lane_index = written_index0;
      2'd1: lane_index = written_index1;
      default: lane_index = written_index2;
    endcase
    lane_tick = ticks[bin[5:4]];
    lane_stopped = stopped[bin[5:4]];
  end

  assign age_now = lane_index - next;

  // record length: the least of 64, credit, available samples and remaining samples,
  // from the age registered a cycle earlier
  logic       take_q;
  logic [6:0] credit_limit;
  logic [6:0] remaining_limit;
  logic [6:0] length_now;
  logic [6:0] length_partial;
  logic       abort_now;
  logic       last_now;

  assign credit_limit = credit >= 8'd64 ? 7'd64 : credit[6:0];
  assign remaining_limit = remaining >= 16'd64 ? 7'd64 : remaining[6:0];
  assign length_partial = credit_limit < age ? credit_limit : age;
  assign length_now = remaining_limit < length_partial ? remaining_limit : length_partial;

  // the same tests as comparisons side by side, off the chain above
  logic full_record;

  assign full_record = credit >= 8'd64 && age >= 7'd64 && remaining >= 16'd64;
  assign last_now = remaining <= 16'd64 && {1'b0, remaining[6:0]} <= credit && remaining[6:0] <= age;

  // until its backlog is sent a replay also sends a shorter record whenever its credit allows, so
  // that it catches up within two records even when the port is busy at the moment a full record
  // would fall due
  logic catch_up_record;

  assign catch_up_record = catching_up && credit >= 8'd64 && age != 7'd0 && remaining != 16'd0;

  // the registered age still shows the sample before a take, so the overrun test waits
  assign abort_now = abort_pending || lane_stopped || (age >= OVERRUN_AGE && !take && !take_q);

  // credit, earned per lane frame and spent per record
  logic [7:0] credit_earned;
  logic [8:0] credit_kept;
  logic [8:0] credit_taken;
  logic [7:0] credit_kept_capped;
  logic [7:0] credit_taken_capped;
  logic [6:0] next_taken;
  logic [15:0] remaining_taken;
  logic       spend;
  logic       finish;

  // credit is earned from the first record on, so replays granted together stay as far apart as
  // their first records and do not all fall due in the same frame
  // while behind, every sixteenth frame of the lane earns one more sample, so a replay runs a
  // little above twice real time and the port's spare 3% absorbs the record quantization
  logic [7:0] frame_credit;

  assign frame_credit = (age_now >= 7'd3 && lane_index[3:0] == 4'd0) ? 8'd3 : (age_now >= 7'd2 ? 8'd2 : 8'd1);
  assign credit_earned = (lane_tick && !first) ? frame_credit : 8'd0;
  assign credit_kept = {1'b0, credit} + {1'b0, credit_earned};
  assign credit_taken = {1'b0, credit - 8'(length)} + {1'b0, credit_earned};
  assign credit_kept_capped = credit_kept > 9'(CREDIT_CAP) ? CREDIT_CAP : credit_kept[7:0];
  assign credit_taken_capped = credit_taken > 9'(CREDIT_CAP) ? CREDIT_CAP : credit_taken[7:0];
  assign next_taken = next + length;
  assign remaining_taken = remaining - 16'(length);
  assign spend = take && !aborting;
  assign finish = busy && take && (aborting || last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      entry <= 3'd0;
      bin <= 6'd0;
      edge_channel <= 1'b0;
      next <= 7'd0;
      credit <= 8'd0;
      remaining <= 16'd0;
      first <= 1'b0;
      catching_up <= 1'b0;
      abort_pending <= 1'b0;
    end else if (!busy) begin
      if (grant) begin
        busy <= 1'b1;
        entry <= grant_entry;
        bin <= grant_bin;
        edge_channel <= grant_edge;
        next <= grant_start;
        credit <= CREDIT_START;
        remaining <= grant_length == 16'd0 ? 16'd1 : grant_length;
        first <= 1'b1;
        catching_up <= 1'b1;
        abort_pending <= stopped[grant_bin[5:4]];
      end
    end else begin
      if (spend) begin
        next <= next_taken;
        remaining <= remaining_taken;
        first <= 1'b0;
        catching_up <= catching_up && length == 7'd64;
      end
      credit <= spend ? credit_taken_capped : credit_kept_capped;
      busy <= !finish;
      abort_pending <= !finish && abort_now;
    end
  end

  // registered view for the framer; the age of a new grant reads 0 until it is known
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eligible <= 1'b0;
      aborting <= 1'b0;
      last <= 1'b0;
      age <= 7'd0;
      credit_view <= 8'd0;
      length <= 7'd0;
      take_q <= 1'b0;
      release_entry <= 1'b0;
      release_index <= 3'd0;
    end else begin
      eligible <= busy && !take && !take_q
                  && (abort_now || full_record || (last_now && remaining != 16'd0) || catch_up_record);
      aborting <= abort_now;
      last <= last_now;
      age <= (!busy && grant) ? 7'd0 : age_now;
      credit_view <= catching_up ? credit : 8'd64;
      length <= length_now;
      take_q <= take;
      release_entry <= finish;
      release_index <= entry;
    end
  end

endmodule
