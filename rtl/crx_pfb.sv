module crx_pfb
  import crx_pkg::*;
#(
  parameter int TAPS = CRX_TAPS
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [2:0]        lane_rst,
  input  logic [2:0][15:0]  lane_sample,
  input  logic [2:0]        lane_valid,

  output logic              branch_valid,
  output logic [1:0]        branch_lane,
  output logic [6:0]        branch_frame,
  output logic [15:0][9:0]  branch_re,
  output logic [15:0][9:0]  branch_im
);

  localparam int LANES = CRX_LANES;
  localparam int LANE_SLOTS = 4;
  localparam int POSITIONS = 8;
  localparam int BRANCHES = 16;
  localparam int SLOT = 11;
  localparam int READS = 2 * TAPS;
  localparam int WRITE_STEP = 8;
  localparam int COEF_W = 8;
  localparam int FULL_W = 16;
  localparam int PRODUCT_SHIFT = 4;
  localparam int PRODUCT_W = 12;
  localparam int ACC_W = 12;
  localparam int BRANCH_SHIFT = 2;

  // slot timing
  logic [3:0] slot_step;
  logic       slot_active;
  logic [1:0] slot_lane;
  logic [3:0] slot_group;
  logic [6:0] slot_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_step <= '0;
    end else if (slot_step == 4'(SLOT - 1)) begin
      slot_step <= '0;
    end else begin
      slot_step <= slot_step + 4'd1;
    end
  end

  // lane write side
  logic [LANES-1:0][2:0]        sample_position;
  logic [LANES-1:0][7:0][15:0]  sample_buffer;
  logic [LANE_SLOTS-1:0][1:0]      half_pending;
  logic [LANE_SLOTS-1:0][1:0][3:0] half_group;
  logic [LANE_SLOTS-1:0][4:0]      groups_ahead;
  logic [LANE_SLOTS-1:0][3:0]      frame_group;
  logic [LANE_SLOTS-1:0][6:0]      frame_count;
  logic [LANE_SLOTS-1:0]           lane_hold;

  // the unused lane slot 3 is held in reset
  assign lane_hold = {1'b1, lane_rst};

  logic       write_step;
  logic [1:0] write_lane;
  logic [1:0] write_now;

  assign write_step = slot_step >= 4'(WRITE_STEP);
  assign write_lane = 2'(slot_step - 4'(WRITE_STEP));

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      write_now[half] = write_step && half_pending[write_lane][half] && !lane_hold[write_lane];
    end
  end

  // round robin frame start
  logic [LANE_SLOTS-1:0] lane_ready;
  logic [1:0]       last_lane;
  logic             start_any;
  logic [1:0]       start_lane;
  logic             start_now;

  function automatic logic [1:0] lane_after(input logic [1:0] lane, input logic [1:0] offset);
    logic [2:0] sum;
    sum = 3'(lane) + 3'(offset);
    if (sum >= 3'(LANES)) begin
      sum = sum - 3'(LANES);
    end
    return sum[1:0];
  endfunction

  always_comb begin
    for (int lane = 0; lane < LANE_SLOTS; lane++) begin
      lane_ready[lane] = groups_ahead[lane] >= 5'(READS) && !lane_hold[lane];
    end
    start_any = 1'b0;
    start_lane = 2'd0;
    for (int offset = LANES; offset >= 1; offset--) begin
      if (lane_ready[lane_after(last_lane, 2'(offset))]) begin
        start_any = 1'b1;
        start_lane = lane_after(last_lane, 2'(offset));
      end
    end
  end

  assign start_now = start_any && slot_step == 4'(SLOT - 1);

  logic [LANES-1:0] group_written;
  logic [LANES-1:0] frame_started;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      group_written[lane] = write_now[1] && write_lane == 2'(lane);
      frame_started[lane] = start_now && start_lane == 2'(lane);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_position <= '0;
      half_pending <= '0;
      half_group <= '0;
      groups_ahead <= '0;
      frame_group <= '0;
      frame_count <= '0;
      last_lane <= 2'd2;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_rst[lane]) begin
          sample_position[lane] <= '0;
          half_pending[lane] <= '0;
          half_group[lane] <= '0;
          groups_ahead[lane] <= '0;
          frame_group[lane] <= '0;
          frame_count[lane] <= '0;
        end else begin
          for (int half = 0; half < 2; half++) begin
            if (write_now[half] && write_lane == 2'(lane)) begin
              half_pending[lane][half] <= 1'b0;
              half_group[lane][half] <= half_group[lane][half] + 4'd1;
            end
          end
          if (lane_valid[lane]) begin
            sample_position[lane] <= sample_position[lane] + 3'd1;
            if (sample_position[lane][1:0] == 2'd3) begin
              half_pending[lane][sample_position[lane][2]] <= 1'b1;
            end
          end
          groups_ahead[lane] <= groups_ahead[lane] + 5'(group_written[lane]) - 5'(frame_started[lane]);
          if (frame_started[lane]) begin
            frame_group[lane] <= frame_group[lane] + 4'd1;
            frame_count[lane] <= frame_count[lane] + 7'd1;
          end
        end
      end
      if (start_now) begin
        last_lane <= start_lane;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_valid[lane]) begin
        sample_buffer[lane][sample_position[lane]] <= lane_sample[lane];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_active <= 1'b0;
      slot_lane <= '0;
      slot_group <= '0;
      slot_frame <= '0;
    end else if (slot_step == 4'(SLOT - 1)) begin
      slot_active <= start_any;
      slot_lane <= start_lane;
      slot_group <= frame_group[start_lane];
      slot_frame <= frame_count[start_lane];
    end else if (lane_hold[slot_lane]) begin
      slot_active <= 1'b0;
    end
  end

  // window memory requests
  logic       read_now;
  logic [1:0] ram_read;
  logic [1:0] ram_write;
  logic [1:0][5:0]  ram_address;
  logic [1:0]       ram_lane;
  logic [1:0][63:0] ram_data;
  logic [1:0][63:0] window_word;

  assign read_now = slot_active && slot_step < 4'(READS) && !lane_hold[slot_lane];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_read <= '0;
      ram_write <= '0;
      ram_address <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        ram_read[half] <= read_now;
        ram_write[half] <= write_now[half];
        if (read_now) begin
          ram_address[half] <= {slot_lane, slot_group + slot_step};
        end else begin
          ram_address[half] <= {write_lane, half_group[write_lane][half]};
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_lane <= '0;
    end else begin
      ram_lane <= write_lane;
    end
  end

  // a pending half is never refilled before its write, so the write data needs no register
  logic [7:0][15:0] ram_source;

  always_comb begin
    case (ram_lane)
      2'd1: ram_source = sample_buffer[1];
      2'd2: ram_source = sample_buffer[2];
      default: ram_source = sample_buffer[0];
    endcase
    for (int half = 0; half < 2; half++) begin
      ram_data[half] = ram_source[4 * half +: 4];
    end
  end

  crx_win_ram u_win0 (
    .clk(clk),
    .read(ram_read[0]),
    .write(ram_write[0]),
    .address(ram_address[0]),
    .write_data(ram_data[0]),
    .read_data(window_word[0])
  );

  crx_win_ram u_win1 (
    .clk(clk),
    .read(ram_read[1]),
    .write(ram_write[1]),
    .address(ram_address[1]),
    .write_data(ram_data[1]),
    .read_data(window_word[1])
  );

  // read pipeline tags
  logic [4:0]      read_valid;
  logic [4:0][2:0] read_step;
  logic [4:0][1:0] read_lane;
  logic [4:0][6:0] read_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else begin
      read_valid[0] <= read_now;
      for (int stage = 1; stage < 5; stage++) begin
        read_valid[stage] <= read_valid[stage - 1] && !lane_hold[read_lane[stage - 1]];
      end
    end
  end

  always_ff @(posedge clk) begin
    read_step[0] <= slot_step[2:0];
    read_lane[0] <= slot_lane;
    read_frame[0] <= slot_frame;
    for (int stage = 1; stage < 5; stage++) begin
      read_step[stage] <= read_step[stage - 1];
      read_lane[stage] <= read_lane[stage - 1];
      read_frame[stage] <= read_frame[stage - 1];
    end
  end

  // coefficient lookup
  logic signed [COEF_W-1:0] coef_table [POSITIONS];
  logic signed [COEF_W-1:0] coef [POSITIONS];

  for (genvar position = 0; position < POSITIONS; position++) begin : g_coef
    crx_coef_rom #(
      .TAPS(TAPS)
    ) u_coef (
      .index({read_step[1], 3'(position)}),
      .coef(coef_table[position])
    );

    always_ff @(posedge clk) begin
      coef[position] <= coef_table[position];
    end
  end

  // rounded products
  logic signed [PRODUCT_W-1:0] product_i [POSITIONS];
  logic signed [PRODUCT_W-1:0] product_q [POSITIONS];

  for (genvar position = 0; position < POSITIONS; position++) begin : g_mult
    logic [15:0] sample;
    logic signed [7:0] sample_i;
    logic signed [7:0] sample_q;
    logic signed [FULL_W-1:0] full_i;
    logic signed [FULL_W-1:0] full_q;

    assign sample = window_word[position / 4][16 * (position % 4) +: 16];
    assign sample_i = signed'(sample[15:8]);
    assign sample_q = signed'(sample[7:0]);
    assign full_i = sample_i * coef[position] + FULL_W'(1 << (PRODUCT_SHIFT - 1));
    assign full_q = sample_q * coef[position] + FULL_W'(1 << (PRODUCT_SHIFT - 1));

    always_ff @(posedge clk) begin
      product_i[position] <= PRODUCT_W'(full_i >>> PRODUCT_SHIFT);
      product_q[position] <= PRODUCT_W'(full_q >>> PRODUCT_SHIFT);
    end
  end

  // branch accumulators
  // the branch rounding bias enters with the first tap
  logic signed [ACC_W-1:0] acc_i [BRANCHES];
  logic signed [ACC_W-1:0] acc_q [BRANCHES];
  logic                    acc_first;
  logic                    acc_half;
  logic                    acc_last;

  // odd frames fill the accumulators rotated by eight
  assign acc_half = read_step[3][0] ^ read_frame[3][0];
  assign acc_first = read_step[3][2:1] == 2'd0;
  assign acc_last = read_step[4] == 3'(READS - 1);

  for (genvar position = 0; position < POSITIONS; position++) begin : g_acc
    logic signed [ACC_W-1:0] base_i;
    logic signed [ACC_W-1:0] base_q;
    logic signed [ACC_W-1:0] sum_i;
    logic signed [ACC_W-1:0] sum_q;

    always_comb begin
      if (acc_first) begin
        base_i = ACC_W'(1 << (BRANCH_SHIFT - 1));
        base_q = ACC_W'(1 << (BRANCH_SHIFT - 1));
      end else if (acc_half) begin
        base_i = acc_i[position + 8];
        base_q = acc_q[position + 8];
      end else begin
        base_i = acc_i[position];
        base_q = acc_q[position];
      end
    end

    assign sum_i = base_i + ACC_W'(product_i[position]);
    assign sum_q = base_q + ACC_W'(product_q[position]);

    always_ff @(posedge clk) begin
      if (read_valid[3] && !acc_half) begin
        acc_i[position] <= sum_i;
        acc_q[position] <= sum_q;
      end
      if (read_valid[3] && acc_half) begin
        acc_i[position + 8] <= sum_i;
        acc_q[position + 8] <= sum_q;
      end
    end
  end

  // branch outputs
  logic bank_load;

  assign bank_load = read_valid[4] && acc_last && !lane_hold[read_lane[4]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_valid <= 1'b0;
      branch_lane <= '0;
      branch_frame <= '0;
    end else begin
      branch_valid <= bank_load;
      if (bank_load) begin
        branch_lane <= read_lane[4];
        branch_frame <= read_frame[4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bank_load) begin
      for (int branch = 0; branch < BRANCHES; branch++) begin
        branch_re[branch] <= acc_i[branch][ACC_W-1:BRANCH_SHIFT];
        branch_im[branch] <= acc_q[branch][ACC_W-1:BRANCH_SHIFT];
      end
    end
  end

endmodule
