`timescale 1ns / 1ps

// crx_core stand-in with the core's port timing
module crx_core #(
  parameter int TAPS = 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [15:0] lane0_sample,
  input  logic        lane0_valid,
  input  logic        lane0_overflow,
  input  logic [15:0] lane1_sample,
  input  logic        lane1_valid,
  input  logic        lane1_overflow,
  input  logic [15:0] lane2_sample,
  input  logic        lane2_valid,
  input  logic        lane2_overflow,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [6:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,
  output logic        reg_ack,
  output logic [15:0] tx_data,
  output logic        tx_valid,
  input  logic        tx_phase,
  output logic        ctl_capture,
  output logic [2:0]  ctl_lane_rst,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic [15:0] registers [128];
  logic [1:0]  ack_pipe;
  logic [6:0]  pending_addr;
  logic [15:0] queue [$];
  logic        phase;
  int lane1_count = 0;
  int lane2_count = 0;

  assign ctl_capture = registers[1][0];
  assign ctl_lane_rst = registers[1][4:2];
  assign scan_out = 4'b0000;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int i = 0; i < 128; i++) begin
        registers[i] <= '0;
      end
      registers[0] <= 16'hC0A1;
      ack_pipe <= '0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      tx_data <= 16'hFFFF;
      tx_valid <= 1'b0;
      phase <= 1'b0;
      queue.delete();
    end else begin
      ack_pipe <= {ack_pipe[0], reg_req};
      reg_ack <= ack_pipe[1];
      if (ack_pipe[1]) begin
        reg_rdata <= registers[pending_addr];
      end
      if (reg_req) begin
        pending_addr <= reg_addr;
        if (reg_write && reg_addr != 7'h00) begin
          registers[reg_addr] <= reg_wdata;
        end
      end
      if (lane0_valid) begin
        queue.push_back(lane0_sample);
      end
      if (lane1_valid) begin
        lane1_count++;
      end
      if (lane2_valid) begin
        lane2_count++;
      end
      phase <= tx_phase;
      if (phase) begin
        if (queue.size() > 0) begin
          tx_data <= queue.pop_front();
          tx_valid <= 1'b1;
        end else begin
          tx_valid <= 1'b0;
        end
      end
    end
  end

endmodule
