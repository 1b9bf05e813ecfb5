package crx_pkg;

  // sizing
  localparam int CRX_TAPS = 3;
  localparam int CRX_LANES = 3;
  localparam int CRX_BINS = 48;
  localparam int CRX_PIPE_BINS = 24;
  localparam int CRX_ENTRIES = 8;
  localparam int CRX_SLOTS = 4;
  localparam int CRX_QUEUE_DEPTH = 4;
  localparam int CRX_RING_FRAMES = 128;
  localparam int CRX_RECORD_MAX = 64;

  // a lane frame is 34 core cycles at 32 MHz, so two frame periods mark a stopped lane
  localparam int CRX_LANE_TIMEOUT = 68;

  // host port words
  localparam logic [15:0] CRX_IDLE_WORD = 16'hFFFF;
  localparam logic [15:0] CRX_ID = 16'hC0A2;

  // register addresses
  localparam logic [6:0] CRX_REG_ID = 7'h00;
  localparam logic [6:0] CRX_REG_CONTROL = 7'h01;
  localparam logic [6:0] CRX_REG_STATUS = 7'h02;
  localparam logic [6:0] CRX_REG_OVERFLOW_CLEAR = 7'h03;
  localparam logic [6:0] CRX_REG_SYNC_PATTERN_LO = 7'h04;
  localparam logic [6:0] CRX_REG_SYNC_PATTERN_HI = 7'h05;
  localparam logic [6:0] CRX_REG_SYNC_LENGTH = 7'h06;
  localparam logic [6:0] CRX_REG_SYNC_THRESHOLD = 7'h07;
  localparam logic [6:0] CRX_REG_MERGE_WINDOW = 7'h08;
  localparam logic [6:0] CRX_REG_REPLAY_LENGTH = 7'h09;
  localparam logic [6:0] CRX_REG_DETECT_COUNT = 7'h0A;
  localparam logic [6:0] CRX_REG_MERGE_COUNT = 7'h0B;
  localparam logic [6:0] CRX_REG_DROP_FULL_COUNT = 7'h0C;
  localparam logic [6:0] CRX_REG_DROP_OLD_COUNT = 7'h0D;
  localparam logic [6:0] CRX_REG_REPLAY_COUNT = 7'h0E;
  localparam logic [6:0] CRX_REG_ABORT_COUNT = 7'h0F;
  localparam logic [6:0] CRX_REG_BIN_MASK_0 = 7'h10;
  localparam logic [6:0] CRX_REG_BIN_MASK_1 = 7'h11;
  localparam logic [6:0] CRX_REG_BIN_MASK_2 = 7'h12;
  localparam logic [6:0] CRX_REG_MASK_COUNT = 7'h13;

  // reset values
  localparam logic [4:0] CRX_SYNC_LENGTH_RESET = 5'd24;
  localparam logic [4:0] CRX_SYNC_THRESHOLD_RESET = 5'd22;
  localparam logic [2:0] CRX_MERGE_WINDOW_RESET = 3'd4;
  localparam logic [15:0] CRX_REPLAY_LENGTH_RESET = 16'd1024;

  // a mixed pattern, so that silent or constant input never matches it after reset
  localparam logic [23:0] CRX_SYNC_PATTERN_RESET = 24'h89BED6;

  // bin centre in 2 MHz steps from lane 0's lowest bin; k = 0 also stands at +16 MHz
  function automatic logic signed [7:0] crx_bin_step(input logic [5:0] bin, input logic alias_high);
    logic [1:0] lane;
    logic [3:0] k;
    lane = 2'(bin / 16);
    k = bin[3:0];
    if (alias_high && k == 4'd0) begin
      crx_bin_step = 8'(16 * lane + 16);
    end else begin
      crx_bin_step = 8'(16 * lane + k);
    end
  endfunction

  // neighbours lie one step apart or share a frequency
  function automatic logic crx_neighbour(input logic [5:0] bin_a, input logic [5:0] bin_b);
    logic signed [7:0] step_a;
    logic signed [7:0] step_b;
    logic signed [7:0] distance;
    crx_neighbour = 1'b0;
    for (int alias_a = 0; alias_a < 2; alias_a++) begin
      for (int alias_b = 0; alias_b < 2; alias_b++) begin
        step_a = crx_bin_step(bin_a, alias_a[0]);
        step_b = crx_bin_step(bin_b, alias_b[0]);
        distance = step_a - step_b;
        if (distance >= -8'sd1 && distance <= 8'sd1) begin
          crx_neighbour = 1'b1;
        end
      end
    end
  endfunction

endpackage
