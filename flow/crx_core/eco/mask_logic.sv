module mask_logic (
  input  logic        regs_clk,
  input  logic        regs_rst_n,
  input  logic        arbiter_clk,
  input  logic        arbiter_rst_n,

  input  logic        req_q,
  input  logic        write_q,
  input  logic [6:0]  addr_q,
  input  logic [15:0] wdata_q,
  input  logic [15:0] old_rdata_d,
  output logic [15:0] rdata_d,

  input  logic        det0_valid,
  input  logic [5:0]  det0_bin,
  input  logic        det1_valid,
  input  logic [5:0]  det1_bin,
  output logic [1:0]  in_valid_d
);

  localparam logic [6:0] BIN_MASK_0 = 7'h10;
  localparam logic [6:0] BIN_MASK_1 = 7'h11;
  localparam logic [6:0] BIN_MASK_2 = 7'h12;
  localparam logic [6:0] MASK_COUNT = 7'h13;
  localparam logic [6:0] ID = 7'h00;

  logic write_strobe;

  assign write_strobe = req_q && write_q;

  // mask registers
  logic [47:0] mask_q;

  always_ff @(posedge regs_clk or negedge regs_rst_n) begin
    if (!regs_rst_n) begin
      mask_q <= '0;
    end else if (write_strobe) begin
      case (addr_q)
        BIN_MASK_0: mask_q[15:0] <= wdata_q;
        BIN_MASK_1: mask_q[31:16] <= wdata_q;
        BIN_MASK_2: mask_q[47:32] <= wdata_q;
        default: ;
      endcase
    end
  end

  // masked detections at the arbiter's input
  logic [63:0] mask_vector;
  logic [1:0]  masked;
  logic [2:0]  mask_inc;

  assign mask_vector = {16'h0000, mask_q};
  assign masked[0] = mask_vector[det0_bin];
  assign masked[1] = mask_vector[det1_bin];
  assign in_valid_d[0] = det0_valid && !masked[0];
  assign in_valid_d[1] = det1_valid && !masked[1];

  always_ff @(posedge arbiter_clk or negedge arbiter_rst_n) begin
    if (!arbiter_rst_n) begin
      mask_inc <= 3'd0;
    end else begin
      mask_inc <= 3'(det0_valid && masked[0]) + 3'(det1_valid && masked[1]);
    end
  end

  // saturating count, where a write wins over an increment
  logic [15:0] mask_count_q;
  logic [16:0] mask_count_sum;

  assign mask_count_sum = {1'b0, mask_count_q} + 17'(mask_inc);

  always_ff @(posedge regs_clk or negedge regs_rst_n) begin
    if (!regs_rst_n) begin
      mask_count_q <= '0;
    end else if (write_strobe && addr_q == MASK_COUNT) begin
      mask_count_q <= wdata_q;
    end else if (mask_count_sum[16]) begin
      mask_count_q <= 16'hFFFF;
    end else begin
      mask_count_q <= mask_count_sum[15:0];
    end
  end

  // read data
  // The old read data already gives 0xC0A1 at the ID address and zero at the
  // new ones, so the ID changes in bits 1:0 only.
  always_comb begin
    rdata_d = old_rdata_d;
    if (req_q && !write_q) begin
      case (addr_q)
        ID:         rdata_d[1:0] = 2'b10;
        BIN_MASK_0: rdata_d = mask_q[15:0];
        BIN_MASK_1: rdata_d = mask_q[31:16];
        BIN_MASK_2: rdata_d = mask_q[47:32];
        MASK_COUNT: rdata_d = mask_count_q;
        default: ;
      endcase
    end
  end

endmodule
