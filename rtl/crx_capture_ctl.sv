module crx_capture_ctl (
  input  logic clk,
  input  logic rst_n,

  input  logic capture_enable,
  input  logic core_reset,
  input  logic drain_idle,

  output logic capture_on,
  output logic draining,
  output logic datapath_hold,
  output logic clock_on
);

  typedef enum logic [1:0] {
    STATE_OFF,
    STATE_START,
    STATE_RUN,
    STATE_DRAIN
  } state_t;

  state_t     state;
  logic [1:0] start_count;

  // the datapath restarts from reset every time capture is enabled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_OFF;
      start_count <= 2'd0;
    end else begin
      case (state)
        STATE_OFF: begin
          start_count <= 2'd0;
          if (capture_enable && !core_reset) begin
            state <= STATE_START;
          end
        end
        STATE_START: begin
          start_count <= start_count + 2'd1;
          if (!capture_enable || core_reset) begin
            state <= STATE_OFF;
          end else if (start_count == 2'd3) begin
            state <= STATE_RUN;
          end
        end
        STATE_RUN: begin
          if (core_reset) begin
            state <= STATE_OFF;
          end else if (!capture_enable) begin
            state <= STATE_DRAIN;
          end
        end
        default: begin
          if (core_reset || drain_idle) begin
            state <= STATE_OFF;
          end
        end
      endcase
    end
  end

  // the gates open a few cycles before the reset is released, so the reset reaches every flop
  assign clock_on = state != STATE_OFF;
  assign datapath_hold = state == STATE_OFF || state == STATE_START;
  assign capture_on = state == STATE_RUN;
  assign draining = state == STATE_DRAIN;

endmodule
