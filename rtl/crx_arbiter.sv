module crx_arbiter
  import crx_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             det0_valid,
  input  logic [5:0]       det0_bin,
  input  logic [4:0]       det0_score,
  input  logic             det0_edge,
  input  logic [6:0]       det0_start,
  input  logic [7:0]       det0_mag,
  input  logic             det1_valid,
  input  logic [5:0]       det1_bin,
  input  logic [4:0]       det1_score,
  input  logic             det1_edge,
  input  logic [6:0]       det1_start,
  input  logic [7:0]       det1_mag,

  input  logic [6:0]       written_index0,
  input  logic [6:0]       written_index1,
  input  logic [6:0]       written_index2,
  input  logic [2:0]       frame_written,

  input  logic [2:0]       lane_reset,
  input  logic [2:0]       lane_alive,
  input  logic             capture_enable,
  input  logic [2:0]       merge_window,
  input  logic [15:0]      replay_length,
  input  logic [47:0]      bin_mask,

  input  logic [3:0]       slot_busy,
  input  logic [3:0]       slot_release,
  input  logic [3:0][2:0]  slot_release_index,
  output logic [3:0]       grant,
  output logic [2:0]       grant_entry,
  output logic [5:0]       grant_bin,
  output logic [6:0]       grant_start,
  output logic             grant_edge,
  output logic [15:0]      grant_length,
  output logic [2:0]       lane_off,
  output logic             capture_on,
  output logic             empty,

  output logic [2:0]       detect_inc,
  output logic [2:0]       merge_inc,
  output logic [2:0]       drop_full_inc,
  output logic [2:0]       drop_old_inc,
  output logic [2:0]       replay_inc,
  output logic [2:0]       mask_inc
);

  localparam int ENTRIES = 8;
  localparam int DEPTH = 4;
  localparam logic [6:0] MATCH_AGE_LIMIT = 7'd120;
  localparam logic [6:0] WAIT_AGE_LIMIT = 7'd118;

  typedef enum logic [1:0] {
    ENTRY_FREE,
    ENTRY_OPEN,
    ENTRY_WAITING,
    ENTRY_REPLAYING
  } entry_state_t;

  typedef struct packed {
    logic [5:0] bin;
    logic [4:0] score;
    logic       edge_channel;
    logic [6:0] start;
    logic [7:0] mag;
  } raw_detection_t;

  typedef struct packed {
    logic [5:0] bin;
    logic [4:0] score;
    logic       edge_channel;
    logic [6:0] start;
    logic [7:0] mag;
    logic [6:0] age;
    logic       dead;
  } detection_t;

  function automatic logic [6:0] age_step(input logic [6:0] age, input logic tick);
    age_step = (tick && age != 7'd127) ? age + 7'd1 : age;
  endfunction

  // settings and lane conditions
  logic       capture_q;
  logic [2:0] window_q;
  logic [2:0] lane_abort_q;
  logic [15:0] length_q;
  logic [2:0] window_next;

  assign window_next = merge_window > 3'd4 ? 3'd4 : merge_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_q <= 1'b0;
      window_q <= 3'd0;
      lane_abort_q <= 3'b000;
      length_q <= 16'd0;
    end else begin
      capture_q <= capture_enable;
      window_q <= window_next;
      lane_abort_q <= lane_reset | ~lane_alive;
      length_q <= replay_length;
    end
  end

  assign lane_off = lane_abort_q | {3{!capture_q}};
  assign capture_on = capture_q;

  // bins 48 to 63 never occur; their lane reads as stopped
  logic [6:0] lane_index [4];
  logic [3:0] lane_tick;
  logic [3:0] lane_stopped;

  assign lane_index[0] = written_index0;
  assign lane_index[1] = written_index1;
  assign lane_index[2] = written_index2;
  assign lane_index[3] = 7'd0;
  assign lane_tick = {1'b0, frame_written};
  assign lane_stopped = {1'b1, lane_off};

  // bin mask at the input, where bins 48 to 63 never occur
  logic [63:0] mask_vector;
  logic        masked [2];

  assign mask_vector = {16'h0000, bin_mask};
  assign masked[0] = mask_vector[det0_bin];
  assign masked[1] = mask_vector[det1_bin];

  // detection inputs, registered, then aged against the ring's write index; a detection of a
  // lane that stops on its way is marked dead and is discarded at the head
  logic       in_valid [2];
  logic       in_dead [2];
  raw_detection_t in_detection [2];
  logic       aged_valid [2];
  detection_t aged_detection [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 2; p++) begin
        in_valid[p] <= 1'b0;
        in_dead[p] <= 1'b0;
        in_detection[p] <= '0;
        aged_valid[p] <= 1'b0;
        aged_detection[p] <= '0;
      end
    end else begin
      in_valid[0] <= det0_valid && !masked[0];
      in_valid[1] <= det1_valid && !masked[1];
      in_dead[0] <= lane_stopped[det0_bin[5:4]];
      in_dead[1] <= lane_stopped[det1_bin[5:4]];
      in_detection[0] <= '{bin: det0_bin, score: det0_score, edge_channel: det0_edge, start: det0_start,
                           mag: det0_mag};
      in_detection[1] <= '{bin: det1_bin, score: det1_score, edge_channel: det1_edge, start: det1_start,
                           mag: det1_mag};
      for (int p = 0; p < 2; p++) begin
        aged_valid[p] <= in_valid[p];
        aged_detection[p] <= {in_detection[p], lane_index[in_detection[p].bin[5:4]] - in_detection[p].start,
                              in_dead[p] || lane_stopped[in_detection[p].bin[5:4]]};
      end
    end
  end

  // queue
  logic [2:0] queue_count;
  detection_t queue [DEPTH];
  detection_t head;
  logic       pop;
  logic [1:0] head_lane;
  logic       handle;
  logic       removed;

  // a detection of a stopped lane, or one that was marked dead on its way, is removed and counted
  assign head = queue[0];
  assign head_lane = head.bin[5:4];
  assign pop = queue_count != 3'd0;
  assign removed = pop && (lane_stopped[head_lane] || head.dead);
  assign handle = pop && !removed;
  assign empty = queue_count == 3'd0 && !in_valid[0] && !in_valid[1] && !aged_valid[0] && !aged_valid[1];

  // entries
  entry_state_t entry_state [ENTRIES];
  logic [5:0]   entry_bin [ENTRIES];
  logic [6:0]   entry_start [ENTRIES];
  logic [6:0]   entry_age [ENTRIES];
  logic         entry_edge [ENTRIES];
  logic [4:0]   entry_score [ENTRIES];
  logic [7:0]   entry_mag [ENTRIES];
  logic [2:0]   entry_timer [ENTRIES];
  logic [47:0]  entry_cover [ENTRIES];

  logic [1:0]  entry_lane [ENTRIES];
  logic        entry_tick [ENTRIES];
  logic        entry_off [ENTRIES];
  logic [6:0]  entry_age_next [ENTRIES];
  logic [12:0] entry_key [ENTRIES];

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_lane[i] = entry_bin[i][5:4];
      entry_tick[i] = lane_tick[entry_lane[i]];
      entry_off[i] = lane_stopped[entry_lane[i]];
      entry_age_next[i] = age_step(entry_age[i], entry_tick[i]);
      entry_key[i] = {entry_score[i], entry_mag[i]};
    end
  end

  // neighbours of the head bin as a vector, indexed by each entry's bin
  function automatic logic [47:0] neighbour_vector(input logic [5:0] bin);
    neighbour_vector = '0;
    for (int g = 0; g < 48; g++) begin
      neighbour_vector[g] = crx_neighbour(bin, 6'(g));
    end
  endfunction

  logic [47:0] head_neighbours_q;
  logic [47:0] head_bin_q;
  logic [7:0]  head_low;
  logic [7:0]  head_high;

  // match of the head detection against every entry
  logic [ENTRIES-1:0] match_open;
  logic [ENTRIES-1:0] match_other;
  logic [12:0]        head_key;

  assign head_key = {head.score, head.mag};

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic matched;
      matched = handle && entry_state[i] != ENTRY_FREE && !entry_off[i]
                && |(entry_cover[i] & head_bin_q)
                && {1'b0, entry_age[i]} >= head_low && {1'b0, entry_age[i]} <= head_high
                && entry_age[i] < MATCH_AGE_LIMIT;
      match_open[i] = matched && entry_state[i] == ENTRY_OPEN;
      match_other[i] = matched && entry_state[i] != ENTRY_OPEN;
    end
  end

  // best of the matched open entries: higher score, then larger magnitude, then lower index
  logic [ENTRIES-1:0] best_entry;
  logic [ENTRIES-1:0] detection_better;
  logic               detection_wins;
  logic [2:0]         target;
  logic               merge;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      best_entry[i] = match_open[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j < i && match_open[j] && !(entry_key[i] > entry_key[j])) begin
          best_entry[i] = 1'b0;
        end
        if (j > i && match_open[j] && entry_key[j] > entry_key[i]) begin
          best_entry[i] = 1'b0;
        end
      end
      detection_better[i] = head_key > entry_key[i];
    end
    detection_wins = |(best_entry & detection_better);
    merge = |match_open;
    target = 3'd0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (match_open[i]) begin
        target = 3'(i);
      end
    end
  end

  logic [5:0] winner_bin;
  logic [6:0] winner_start;
  logic [6:0] winner_age;
  logic       winner_edge;
  logic [4:0] winner_score;
  logic [7:0] winner_mag;
  logic [6:0] head_age_next;

  assign head_age_next = age_step(head.age, lane_tick[head_lane]);

  always_comb begin
    winner_bin = head.bin;
    winner_start = head.start;
    winner_age = head_age_next;
    winner_edge = head.edge_channel;
    winner_score = head.score;
    winner_mag = head.mag;
    if (!detection_wins) begin
      winner_bin = '0;
      winner_start = '0;
      winner_age = '0;
      winner_edge = '0;
      winner_score = '0;
      winner_mag = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        winner_bin = winner_bin | ({6{best_entry[i]}} & entry_bin[i]);
        winner_start = winner_start | ({7{best_entry[i]}} & entry_start[i]);
        winner_age = winner_age | ({7{best_entry[i]}} & entry_age_next[i]);
        winner_edge = winner_edge | (best_entry[i] & entry_edge[i]);
        winner_score = winner_score | ({5{best_entry[i]}} & entry_score[i]);
        winner_mag = winner_mag | ({8{best_entry[i]}} & entry_mag[i]);
      end
    end
  end

  // an entry matches the neighbours of every bin merged into it, so the link through
  // a Nyquist alias bin stays when a better detection moves the entry to another bin
  logic [47:0] merged_cover;

  always_comb begin
    merged_cover = head_neighbours_q;
    for (int i = 0; i < ENTRIES; i++) begin
      if (match_open[i]) begin
        merged_cover = merged_cover | entry_cover[i];
      end
    end
  end

  // a new entry when nothing matched
  logic       discard;
  logic       create;
  logic       no_free;
  logic [2:0] free_entry;

  always_comb begin
    no_free = 1'b1;
    free_entry = 3'd0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (entry_state[i] == ENTRY_FREE) begin
        no_free = 1'b0;
        free_entry = 3'(i);
      end
    end
  end

  assign discard = handle && !merge && |match_other;
  assign create = handle && !merge && !(|match_other) && !no_free;

  // released, dropped and granted entries
  logic [ENTRIES-1:0] released;
  logic [ENTRIES-1:0] too_old;
  logic [ENTRIES-1:0] drop;
  logic [ENTRIES-1:0] candidate;
  logic [ENTRIES-1:0] chosen;
  logic               free_slot;
  logic [1:0]         slot;

  always_comb begin
    released = '0;
    for (int s = 0; s < 4; s++) begin
      if (slot_release[s]) begin
        released[slot_release_index[s]] = 1'b1;
      end
    end
    for (int i = 0; i < ENTRIES; i++) begin
      too_old[i] = entry_state[i] == ENTRY_WAITING && entry_age[i] > WAIT_AGE_LIMIT && !entry_off[i];
      // an entry that this cycle's frame takes past the limit is no candidate
      candidate[i] = entry_state[i] == ENTRY_WAITING && entry_age_next[i] <= WAIT_AGE_LIMIT && !entry_off[i];
    end
    drop = too_old & (~too_old + 8'd1);
  end

  // oldest candidate by pairwise comparison, ties to the lowest entry; the winner is registered
  // and granted in the next cycle if it still waits
  logic [ENTRIES-1:0] oldest;
  logic               winner_valid;
  logic [2:0]         winner;
  logic [2:0]         oldest_index;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      oldest[i] = candidate[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j < i && candidate[j] && !(entry_age[i] > entry_age[j])) begin
          oldest[i] = 1'b0;
        end
        if (j > i && candidate[j] && entry_age[j] > entry_age[i]) begin
          oldest[i] = 1'b0;
        end
      end
    end
    oldest_index = 3'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (oldest[i]) begin
        oldest_index = 3'(i);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      winner_valid <= 1'b0;
      winner <= 3'd0;
    end else begin
      winner_valid <= |oldest;
      winner <= oldest_index;
    end
  end

  always_comb begin
    chosen = '0;
    chosen[winner] = winner_valid && candidate[winner];
    free_slot = !(&(slot_busy | grant));
    slot = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (!slot_busy[s] && !grant[s]) begin
        slot = 2'(s);
      end
    end
  end

  // the grant is registered; the slot it names counts as busy until it has loaded it
  logic granting;

  assign granting = capture_q && capture_enable && free_slot && |chosen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant <= 4'b0000;
      grant_entry <= 3'd0;
      grant_bin <= 6'd0;
      grant_start <= 7'd0;
      grant_edge <= 1'b0;
      grant_length <= 16'd0;
    end else begin
      grant <= 4'b0000;
      grant[slot] <= granting;
      grant_entry <= winner;
      grant_bin <= entry_bin[winner];
      grant_start <= entry_start[winner];
      grant_edge <= entry_edge[winner];
      grant_length <= length_q;
    end
  end

  // entry table update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < ENTRIES; i++) begin
        entry_state[i] <= ENTRY_FREE;
        entry_bin[i] <= 6'd0;
        entry_start[i] <= 7'd0;
        entry_age[i] <= 7'd0;
        entry_edge[i] <= 1'b0;
        entry_score[i] <= 5'd0;
        entry_mag[i] <= 8'd0;
        entry_timer[i] <= 3'd0;
        entry_cover[i] <= '0;
      end
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (entry_state[i] != ENTRY_FREE) begin
          entry_age[i] <= entry_age_next[i];
        end
        // a replay of a stopped lane matches nothing more while its aborted record is on its way
        if (entry_state[i] == ENTRY_REPLAYING && entry_off[i]) begin
          entry_age[i] <= 7'd127;
        end
        if (entry_state[i] == ENTRY_OPEN && entry_tick[i]) begin
          if (entry_timer[i] >= window_q) begin
            entry_state[i] <= ENTRY_WAITING;
          end else begin
            entry_timer[i] <= entry_timer[i] + 3'd1;
          end
        end
        if (merge && target == 3'(i)) begin
          entry_bin[i] <= winner_bin;
          entry_start[i] <= winner_start;
          entry_age[i] <= winner_age;
          entry_edge[i] <= winner_edge;
          entry_score[i] <= winner_score;
          entry_mag[i] <= winner_mag;
          entry_cover[i] <= merged_cover;
        end
        if (match_open[i] && target != 3'(i)) begin
          entry_state[i] <= ENTRY_FREE;
        end
        if (create && free_entry == 3'(i)) begin
          entry_state[i] <= ENTRY_OPEN;
          entry_bin[i] <= head.bin;
          entry_start[i] <= head.start;
          entry_age[i] <= head_age_next;
          entry_edge[i] <= head.edge_channel;
          entry_score[i] <= head.score;
          entry_mag[i] <= head.mag;
          entry_timer[i] <= 3'd0;
          entry_cover[i] <= head_neighbours_q;
        end
        if ((entry_state[i] == ENTRY_OPEN || entry_state[i] == ENTRY_WAITING) && entry_off[i]) begin
          entry_state[i] <= ENTRY_FREE;
        end
        if (entry_state[i] == ENTRY_REPLAYING && released[i]) begin
          entry_state[i] <= ENTRY_FREE;
        end
        if (drop[i]) begin
          entry_state[i] <= ENTRY_FREE;
        end
        if (granting && chosen[i]) begin
          entry_state[i] <= ENTRY_REPLAYING;
        end
      end
    end
  end

  // queue update
  detection_t arrival [2];
  logic       accept [2];
  logic [2:0] base_count;
  logic [2:0] space;
  logic [1:0] queue_drops;
  detection_t moved [DEPTH];
  logic [6:0] moved_first_age;
  logic [6:0] moved_second_age;

  always_comb begin
    base_count = queue_count - 3'(pop);
    space = 3'd4 - queue_count;
    for (int p = 0; p < 2; p++) begin
      arrival[p] = aged_detection[p];
      arrival[p].age = age_step(aged_detection[p].age, lane_tick[aged_detection[p].bin[5:4]]);
      arrival[p].dead = aged_detection[p].dead || lane_stopped[aged_detection[p].bin[5:4]];
    end
    accept[0] = aged_valid[0] && space != 3'd0;
    accept[1] = aged_valid[1] && space > 3'(accept[0]);
    queue_drops = 2'(aged_valid[0] && !accept[0]) + 2'(aged_valid[1] && !accept[1]);
    for (int k = 0; k < DEPTH; k++) begin
      moved[k] = (pop && k < DEPTH - 1) ? queue[k + 1] : queue[k];
      moved[k].age = age_step(moved[k].age, lane_tick[moved[k].bin[5:4]]);
      moved[k].dead = moved[k].dead || lane_stopped[moved[k].bin[5:4]];
    end
    moved_first_age = age_step(queue[0].age, lane_tick[queue[0].bin[5:4]]);
    moved_second_age = age_step(queue[1].age, lane_tick[queue[1].bin[5:4]]);
  end

  detection_t queue_next [DEPTH];
  logic [2:0] count_next;

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      if (accept[0] && 3'(k) == base_count) begin
        queue_next[k] = arrival[0];
      end else if (accept[1] && 3'(k) == base_count + 3'(accept[0])) begin
        queue_next[k] = arrival[1];
      end else begin
        queue_next[k] = moved[k];
      end
    end
    count_next = base_count + 3'(accept[0]) + 3'(accept[1]);
  end

  // the next head's neighbour vector, its bin as one bit and its age window are prepared a cycle
  // ahead, off the match path; the window uses the merge window that window_q takes at the same
  // edge, and the bounds of every possible next head are formed before the selection
  function automatic logic [15:0] window_bounds(input logic [6:0] age, input logic [2:0] window);
    logic [7:0] low;
    logic [7:0] high;
    low = age >= 7'(window) ? {1'b0, age - 7'(window)} : 8'd0;
    high = {1'b0, age} + 8'(window);
    window_bounds = {low, high};
  endfunction

  logic [15:0] bounds_next;

  always_comb begin
    if (accept[0] && base_count == 3'd0) begin
      bounds_next = window_bounds(arrival[0].age, window_next);
    end else if (accept[1] && base_count == 3'd0) begin
      bounds_next = window_bounds(arrival[1].age, window_next);
    end else if (pop) begin
      bounds_next = window_bounds(moved_second_age, window_next);
    end else begin
      bounds_next = window_bounds(moved_first_age, window_next);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
      head_neighbours_q <= '0;
      head_bin_q <= '0;
      head_low <= 8'd0;
      head_high <= 8'd0;
      for (int k = 0; k < DEPTH; k++) begin
        queue[k] <= '0;
      end
    end else begin
      queue_count <= count_next;
      queue <= queue_next;
      head_neighbours_q <= neighbour_vector(queue_next[0].bin);
      head_bin_q <= 48'(64'd1 << queue_next[0].bin);
      head_low <= bounds_next[15:8];
      head_high <= bounds_next[7:0];
    end
  end

  // counter increments
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_inc <= 3'd0;
      merge_inc <= 3'd0;
      drop_full_inc <= 3'd0;
      drop_old_inc <= 3'd0;
      replay_inc <= 3'd0;
      mask_inc <= 3'd0;
    end else begin
      detect_inc <= 3'(create);
      merge_inc <= 3'(merge || discard);
      drop_full_inc <= 3'(queue_drops) + 3'(handle && !merge && !(|match_other) && no_free);
      drop_old_inc <= 3'(|drop) + 3'(removed);
      replay_inc <= 3'(granting);
      mask_inc <= 3'(det0_valid && masked[0]) + 3'(det1_valid && masked[1]);
    end
  end

endmodule
