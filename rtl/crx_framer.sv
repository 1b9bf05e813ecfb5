module crx_framer
  import crx_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       slot_eligible,
  input  logic [3:0]       slot_abort,
  input  logic [3:0]       slot_last,
  input  logic [3:0]       slot_first,
  input  logic [3:0]       slot_edge,
  input  logic [3:0][6:0]  slot_age,
  input  logic [3:0][7:0]  slot_credit,
  input  logic [3:0][6:0]  slot_length,
  input  logic [3:0][5:0]  slot_bin,
  input  logic [3:0][6:0]  slot_next,
  output logic [3:0]       slot_take,

  input  logic [6:0]       written_index0,
  input  logic [6:0]       written_index1,
  input  logic [6:0]       written_index2,

  output logic             ring_rd_req,
  input  logic             ring_rd_ready,
  output logic [5:0]       ring_rd_bin,
  output logic [6:0]       ring_rd_frame,
  input  logic             ring_rd_valid,
  input  logic [15:0]      ring_rd_sample,

  output logic [15:0]      tx_data,
  output logic             tx_valid,
  input  logic             tx_phase,

  output logic             abort_inc,
  output logic             idle
);

  localparam int DEPTH = 8;
  localparam int READ_LATENCY = 4;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_TAKE,
    STATE_HEADER0,
    STATE_HEADER1,
    STATE_READ
  } state_t;

  state_t      state;
  logic [15:0] header0;
  logic [15:0] header1;
  logic        aborted;
  logic [6:0]  read_count;
  logic [3:0]  reserved;
  logic        space;
  logic        move;
  logic        out_valid;
  logic [15:0] out_data;

  assign space = reserved < 4'(DEPTH);
  assign move = tx_phase && out_valid;

  // record selection: aborted records first, then the highest credit, then the oldest next sample,
  // then the lowest slot; a new replay starts with the full credit, replays that catch up together
  // take their turns in the order of their last records, and a replay that has caught up shows a
  // credit of 64, since its samples can wait until they are 126 frames old
  logic       candidate;
  logic [1:0] candidate_slot;
  logic [3:0] wins;
  logic [15:0] key [4];

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      key[slot] = {slot_abort[slot], slot_abort[slot] ? 15'd0 : {slot_credit[slot], slot_age[slot]}};
    end
    for (int slot = 0; slot < 4; slot++) begin
      wins[slot] = slot_eligible[slot];
      for (int other = 0; other < 4; other++) begin
        if (other < slot && slot_eligible[other] && !(key[slot] > key[other])) begin
          wins[slot] = 1'b0;
        end
        if (other > slot && slot_eligible[other] && key[other] > key[slot]) begin
          wins[slot] = 1'b0;
        end
      end
    end
    candidate = |wins;
    candidate_slot = 2'd0;
    for (int slot = 0; slot < 4; slot++) begin
      if (wins[slot]) begin
        candidate_slot = 2'(slot);
      end
    end
  end

  // the selection is registered and taken in the next cycle, which keeps the compare
  // above off the slots' update paths; a selected slot stays eligible meanwhile
  logic [1:0] selected;
  logic       take;
  logic [5:0] take_bin;
  logic [6:0] take_live;
  logic [5:0] take_count;
  logic       take_abort;
  logic       take_last;

  assign take = state == STATE_TAKE;
  assign take_bin = slot_bin[selected];
  assign take_abort = slot_abort[selected];
  assign take_last = slot_last[selected] && !take_abort;
  assign take_count = take_abort ? 6'd0 : slot_length[selected][5:0];

  always_comb begin
    case (take_bin[5:4])
      2'd0: take_live = written_index0;
      2'd1: take_live = written_index1;
      default: take_live = written_index2;
    endcase
  end

  // take goes to the slots straight from a flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_take <= 4'b0000;
    end else begin
      slot_take <= 4'b0000;
      if (state == STATE_IDLE && candidate) begin
        slot_take[candidate_slot] <= 1'b1;
      end
    end
  end

  // issue of header words and ring reads
  logic issue_header;
  logic issue_read;
  logic [15:0] issue_word;

  assign issue_header = space && (state == STATE_HEADER0 || state == STATE_HEADER1);
  assign issue_word = state == STATE_HEADER0 ? header0 : header1;
  assign ring_rd_req = space && state == STATE_READ;
  assign ring_rd_bin = header0[15:10];
  assign issue_read = ring_rd_req && ring_rd_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      selected <= 2'd0;
      header0 <= 16'd0;
      header1 <= 16'd0;
      aborted <= 1'b0;
      ring_rd_frame <= 7'd0;
      read_count <= 7'd0;
      abort_inc <= 1'b0;
    end else begin
      abort_inc <= take && take_abort;
      case (state)
        STATE_IDLE: begin
          if (candidate) begin
            selected <= candidate_slot;
            state <= STATE_TAKE;
          end
        end
        STATE_TAKE: begin
          header0 <= {take_bin, selected, take_count, slot_edge[selected], slot_first[selected]};
          header1 <= {slot_next[selected], take_live, take_last, take_abort};
          aborted <= take_abort;
          ring_rd_frame <= slot_next[selected];
          read_count <= slot_length[selected];
          state <= STATE_HEADER0;
        end
        STATE_HEADER0: begin
          if (issue_header) begin
            state <= STATE_HEADER1;
          end
        end
        STATE_HEADER1: begin
          if (issue_header) begin
            state <= aborted ? STATE_IDLE : STATE_READ;
          end
        end
        default: begin
          if (issue_read) begin
            ring_rd_frame <= ring_rd_frame + 7'd1;
            read_count <= read_count - 7'd1;
            if (read_count == 7'd1) begin
              state <= STATE_IDLE;
            end
          end
        end
      endcase
    end
  end

  // header words wait as long as a ring read so that words stay in order
  logic        delay_valid [READ_LATENCY];
  logic [15:0] delay_word [READ_LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < READ_LATENCY; stage++) begin
        delay_valid[stage] <= 1'b0;
      end
    end else begin
      delay_valid[0] <= issue_header;
      for (int stage = 1; stage < READ_LATENCY; stage++) begin
        delay_valid[stage] <= delay_valid[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    delay_word[0] <= issue_word;
    for (int stage = 1; stage < READ_LATENCY; stage++) begin
      delay_word[stage] <= delay_word[stage - 1];
    end
  end

  // word fifo
  logic [15:0] fifo_word [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  fifo_count;
  logic        push;
  logic        pop;
  logic [15:0] push_word;

  assign push = delay_valid[READ_LATENCY - 1] || ring_rd_valid;
  assign push_word = delay_valid[READ_LATENCY - 1] ? delay_word[READ_LATENCY - 1] : ring_rd_sample;
  assign pop = (!out_valid || move) && fifo_count != 4'd0;

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_word[write_pointer] <= push_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      fifo_count <= 4'd0;
      reserved <= 4'd0;
      out_valid <= 1'b0;
      out_data <= CRX_IDLE_WORD;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      fifo_count <= fifo_count + 4'(push) - 4'(pop);
      reserved <= reserved + 4'(issue_header || issue_read) - 4'(move);
      if (pop) begin
        out_valid <= 1'b1;
        out_data <= fifo_word[read_pointer];
      end else if (move) begin
        out_valid <= 1'b0;
      end
    end
  end

  assign tx_valid = out_valid;
  assign tx_data = out_valid ? out_data : CRX_IDLE_WORD;
  assign idle = state == STATE_IDLE && reserved == 4'd0;

endmodule
