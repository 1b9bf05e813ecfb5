`timescale 1ns / 1ps

module det_tb;

  localparam int MAX_CYCLES = 65536;
  localparam int MAX_DETECTIONS = 16384;
  localparam logic [63:0] END_MARK = '1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.676 clk = ~clk;

  // stream
  logic        chan_valid = 1'b0;
  logic [1:0]  chan_lane = '0;
  logic [6:0]  chan_frame = '0;
  logic [2:0]  chan_k = '0;
  logic [15:0] chan_lo = '0;
  logic [15:0] chan_hi = '0;
  logic [2:0]  lane_reset = '0;
  logic [23:0] sync_pattern = '0;
  logic [4:0]  sync_length = '0;
  logic [4:0]  sync_threshold = '0;

  logic       clear_busy [2];
  logic       det_valid [2];
  logic [5:0] det_bin [2];
  logic [4:0] det_score [2];
  logic       det_edge [2];
  logic [6:0] det_start [2];
  logic [7:0] det_mag [2];

  for (genvar p = 0; p < 2; p++) begin : g_pipe
    crx_detect #(.PIPE(p)) u_detect (
      .clk            (clk),
      .rst_n          (rst_n),
      .chan_valid     (chan_valid),
      .chan_lane      (chan_lane),
      .chan_frame     (chan_frame),
      .chan_k         (chan_k),
      .chan_lo        (chan_lo),
      .chan_hi        (chan_hi),
      .lane_reset     (lane_reset),
      .sync_pattern   (sync_pattern),
      .sync_length    (sync_length),
      .sync_threshold (sync_threshold),
      .clear_busy     (clear_busy[p]),
      .det_valid      (det_valid[p]),
      .det_bin        (det_bin[p]),
      .det_score      (det_score[p]),
      .det_edge       (det_edge[p]),
      .det_start      (det_start[p]),
      .det_mag        (det_mag[p])
    );
  end

  logic [63:0] stimulus [MAX_CYCLES];
  logic [63:0] expect0 [MAX_DETECTIONS];
  logic [63:0] expect1 [MAX_DETECTIONS];
  logic [31:0] settings [3];

  int errors = 0;
  int matched [2];
  int next_index [2];
  logic [39:0] last_fields [2];

  function automatic logic [63:0] expected_at(int p, int index);
    return (p == 0) ? expect0[index] : expect1[index];
  endfunction

  // a reset clears the fields, so the hold check skips the cycle after one
  function automatic logic terminated(int which);
    for (int i = 0; i < ((which == 2) ? MAX_CYCLES : MAX_DETECTIONS); i++) begin
      logic [63:0] word;
      word = (which == 0) ? expect0[i] : (which == 1) ? expect1[i] : stimulus[i];
      if ($isunknown(word)) begin
        return 1'b0;
      end
      if (word == END_MARK) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic check_pipe(int p, int cycle, logic after_reset);
    logic [63:0] want;
    logic [63:0] seen;
    want = expected_at(p, next_index[p]);
    seen = {24'(cycle), 2'b00, det_bin[p], 3'b000, det_score[p], 3'b000, det_edge[p], 4'h0,
            1'b0, det_start[p], det_mag[p]};
    if (!det_valid[p] && !after_reset && cycle > 1 && seen[39:0] !== last_fields[p]) begin
      errors++;
      if (errors < 20) begin
        $display("pipe %0d cycle %0d: detection fields changed without det_valid", p, cycle);
      end
    end
    if (cycle > 1 && $isunknown({det_valid[p], seen})) begin
      errors++;
      if (errors < 20) begin
        $display("pipe %0d cycle %0d: unknown detection output", p, cycle);
      end
    end
    last_fields[p] = seen[39:0];
    if (det_valid[p]) begin
      if (want != seen) begin
        errors++;
        if (errors < 20) begin
          $display("pipe %0d cycle %0d: detection %h, expected %h", p, cycle, seen, want);
        end
      end
      if (want != END_MARK) begin
        next_index[p]++;
        matched[p]++;
      end
    end else if (want != END_MARK && want[63:40] == 24'(cycle)) begin
      errors++;
      if (errors < 20) begin
        $display("pipe %0d cycle %0d: missing detection %h", p, cycle, want);
      end
      next_index[p]++;
    end
  endtask

  initial begin
    string name;
    string folder;
    int cycle;
    logic [63:0] line;

    if (!$value$plusargs("case=%s", name)) begin
      $fatal(1, "no +case= given");
    end
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases";
    end
    // unread words stay unknown, so a missing or cut file is caught below
    for (int i = 0; i < MAX_CYCLES; i++) begin
      stimulus[i] = 'x;
    end
    for (int i = 0; i < MAX_DETECTIONS; i++) begin
      expect0[i] = 'x;
      expect1[i] = 'x;
    end
    for (int i = 0; i < 3; i++) begin
      settings[i] = 'x;
    end
    $readmemh({folder, "/det_", name, "_in.hex"}, stimulus);
    $readmemh({folder, "/det_", name, "_exp0.hex"}, expect0);
    $readmemh({folder, "/det_", name, "_exp1.hex"}, expect1);
    $readmemh({folder, "/det_", name, "_cfg.hex"}, settings);
    if (!terminated(0) || !terminated(1) || !terminated(2) || $isunknown({settings[0], settings[1], settings[2]})) begin
      $display("BENCH FAIL");
      $fatal(1, "vectors of case %s missing or incomplete in %s", name, folder);
    end
    sync_pattern = settings[0][23:0];
    sync_length = settings[1][4:0];
    sync_threshold = settings[2][4:0];
    next_index[0] = 0;
    next_index[1] = 0;
    matched[0] = 0;
    matched[1] = 0;

    cycle = 0;
    while (stimulus[cycle] != END_MARK) begin
      line = stimulus[cycle];
      @(negedge clk);
      if (cycle > 0) begin
        for (int p = 0; p < 2; p++) begin
          if (!line[56] && clear_busy[p] !== line[60]) begin
            errors++;
            if (errors < 20) begin
              $display("pipe %0d cycle %0d: clear_busy %b, expected %b", p, cycle, clear_busy[p], line[60]);
            end
          end
          check_pipe(p, cycle, stimulus[cycle-1][56]);
        end
      end
      rst_n = !line[56];
      lane_reset = line[59:57];
      chan_valid = line[55];
      chan_lane = line[49:48];
      chan_frame = line[46:40];
      chan_k = line[34:32];
      chan_lo = line[31:16];
      chan_hi = line[15:0];
      cycle++;
    end

    for (int p = 0; p < 2; p++) begin
      if (expected_at(p, next_index[p]) != END_MARK) begin
        errors++;
        $display("pipe %0d: expected detections left over from %h", p, expected_at(p, next_index[p]));
      end
    end
    $display("case %s: %0d cycles, detections matched %0d and %0d, errors %0d",
             name, cycle, matched[0], matched[1], errors);
    if (errors != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "detection mismatch");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
