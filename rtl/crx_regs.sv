module crx_regs
  import crx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [6:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,
  output logic        reg_ack,

  output logic        capture_enable,
  output logic        core_reset,
  output logic [2:0]  lane_reset,
  output logic [23:0] sync_pattern,
  output logic [4:0]  sync_length,
  output logic [4:0]  sync_threshold,
  output logic [2:0]  merge_window,
  output logic [15:0] replay_length,
  output logic [47:0] bin_mask,

  input  logic        capture_active,
  input  logic        draining,
  input  logic [2:0]  lane_alive,
  input  logic [2:0]  lane_overflow,

  input  logic [2:0]  detect_inc,
  input  logic [2:0]  merge_inc,
  input  logic [2:0]  drop_full_inc,
  input  logic [2:0]  drop_old_inc,
  input  logic [2:0]  replay_inc,
  input  logic [2:0]  abort_inc,
  input  logic [2:0]  mask_inc
);

  localparam int COUNTERS = 6;

  // request stage
  logic        req_q;
  logic        write_q;
  logic [6:0]  addr_q;
  logic [15:0] wdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q <= 1'b0;
      write_q <= 1'b0;
      addr_q <= '0;
      wdata_q <= '0;
    end else begin
      req_q <= reg_req;
      if (reg_req) begin
        write_q <= reg_write;
        addr_q <= reg_addr;
        wdata_q <= reg_wdata;
      end
    end
  end

  logic write_strobe;

  assign write_strobe = req_q && write_q;

  // configuration and control
  logic [4:0]  control_q;
  logic [23:0] pattern_q;
  logic [4:0]  length_q;
  logic [4:0]  threshold_q;
  logic [2:0]  window_q;
  logic [15:0] replay_q;
  logic [47:0] mask_q;

  logic [4:0]  length_clamped;
  logic [2:0]  window_clamped;
  logic [15:0] replay_clamped;

  always_comb begin
    if (wdata_q < 16'd8) begin
      length_clamped = 5'd8;
    end else if (wdata_q > 16'd24) begin
      length_clamped = 5'd24;
    end else begin
      length_clamped = wdata_q[4:0];
    end
  end

  assign window_clamped = (wdata_q > 16'd4) ? 3'd4 : wdata_q[2:0];
  assign replay_clamped = (wdata_q == 16'd0) ? 16'd1 : wdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_q <= '0;
      pattern_q <= CRX_SYNC_PATTERN_RESET;
      length_q <= CRX_SYNC_LENGTH_RESET;
      threshold_q <= CRX_SYNC_THRESHOLD_RESET;
      window_q <= CRX_MERGE_WINDOW_RESET;
      replay_q <= CRX_REPLAY_LENGTH_RESET;
      mask_q <= '0;
    end else if (write_strobe) begin
      case (addr_q)
        CRX_REG_CONTROL:         control_q <= wdata_q[4:0];
        CRX_REG_SYNC_PATTERN_LO: pattern_q[15:0] <= wdata_q;
        CRX_REG_SYNC_PATTERN_HI: pattern_q[23:16] <= wdata_q[7:0];
        CRX_REG_SYNC_LENGTH:     length_q <= length_clamped;
        CRX_REG_SYNC_THRESHOLD:  threshold_q <= wdata_q[4:0];
        CRX_REG_MERGE_WINDOW:    window_q <= window_clamped;
        CRX_REG_REPLAY_LENGTH:   replay_q <= replay_clamped;
        CRX_REG_BIN_MASK_0:      mask_q[15:0] <= wdata_q;
        CRX_REG_BIN_MASK_1:      mask_q[31:16] <= wdata_q;
        CRX_REG_BIN_MASK_2:      mask_q[47:32] <= wdata_q;
        default: ;
      endcase
    end
  end

  assign capture_enable = control_q[0];
  assign core_reset = control_q[1];
  assign lane_reset = control_q[4:2];
  assign sync_pattern = pattern_q;
  assign sync_length = length_q;
  assign sync_threshold = threshold_q;
  assign merge_window = window_q;
  assign replay_length = replay_q;
  assign bin_mask = mask_q;

  // sticky overflow, set wins over clear
  logic [2:0] overflow_q;
  logic [2:0] overflow_clear;

  assign overflow_clear = (write_strobe && addr_q == CRX_REG_OVERFLOW_CLEAR) ? wdata_q[2:0] : 3'b000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_q <= '0;
    end else begin
      overflow_q <= (overflow_q & ~overflow_clear) | lane_overflow;
    end
  end

  // event counters, where a write wins over an increment in the same cycle
  logic [15:0] counter_q [COUNTERS];
  logic [2:0]  counter_inc [COUNTERS];

  assign counter_inc[0] = detect_inc;
  assign counter_inc[1] = merge_inc;
  assign counter_inc[2] = drop_full_inc;
  assign counter_inc[3] = drop_old_inc;
  assign counter_inc[4] = replay_inc;
  assign counter_inc[5] = abort_inc;

  logic [16:0] counter_sum [COUNTERS];

  always_comb begin
    for (int c = 0; c < COUNTERS; c++) begin
      counter_sum[c] = {1'b0, counter_q[c]} + 17'(counter_inc[c]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < COUNTERS; c++) begin
        counter_q[c] <= '0;
      end
    end else begin
      for (int c = 0; c < COUNTERS; c++) begin
        if (write_strobe && addr_q == CRX_REG_DETECT_COUNT + 7'(c)) begin
          counter_q[c] <= wdata_q;
        end else if (counter_sum[c][16]) begin
          counter_q[c] <= 16'hFFFF;
        end else begin
          counter_q[c] <= counter_sum[c][15:0];
        end
      end
    end
  end

  // masked detections, kept apart because 0x13 does not follow the six above
  logic [15:0] mask_count_q;
  logic [16:0] mask_count_sum;

  assign mask_count_sum = {1'b0, mask_count_q} + 17'(mask_inc);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_count_q <= '0;
    end else if (write_strobe && addr_q == CRX_REG_MASK_COUNT) begin
      mask_count_q <= wdata_q;
    end else if (mask_count_sum[16]) begin
      mask_count_q <= 16'hFFFF;
    end else begin
      mask_count_q <= mask_count_sum[15:0];
    end
  end

  // read data and acknowledge
  logic [15:0] read_value;

  always_comb begin
    case (addr_q)
      CRX_REG_ID:              read_value = CRX_ID;
      CRX_REG_CONTROL:         read_value = {11'd0, control_q};
      CRX_REG_STATUS:          read_value = {8'd0, overflow_q, lane_alive, draining, capture_active};
      CRX_REG_SYNC_PATTERN_LO: read_value = pattern_q[15:0];
      CRX_REG_SYNC_PATTERN_HI: read_value = {8'd0, pattern_q[23:16]};
      CRX_REG_SYNC_LENGTH:     read_value = {11'd0, length_q};
      CRX_REG_SYNC_THRESHOLD:  read_value = {11'd0, threshold_q};
      CRX_REG_MERGE_WINDOW:    read_value = {13'd0, window_q};
      CRX_REG_REPLAY_LENGTH:   read_value = replay_q;
      CRX_REG_DETECT_COUNT:    read_value = counter_q[0];
      CRX_REG_MERGE_COUNT:     read_value = counter_q[1];
      CRX_REG_DROP_FULL_COUNT: read_value = counter_q[2];
      CRX_REG_DROP_OLD_COUNT:  read_value = counter_q[3];
      CRX_REG_REPLAY_COUNT:    read_value = counter_q[4];
      CRX_REG_ABORT_COUNT:     read_value = counter_q[5];
      CRX_REG_BIN_MASK_0:      read_value = mask_q[15:0];
      CRX_REG_BIN_MASK_1:      read_value = mask_q[31:16];
      CRX_REG_BIN_MASK_2:      read_value = mask_q[47:32];
      CRX_REG_MASK_COUNT:      read_value = mask_count_q;
      default:                 read_value = 16'h0000;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= req_q;
      if (req_q && !write_q) begin
        reg_rdata <= read_value;
      end
    end
  end

endmodule
