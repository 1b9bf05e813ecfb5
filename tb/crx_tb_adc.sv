`timescale 1ns/1ps

module crx_tb_adc #(
  parameter int MAX_SAMPLES = 16384
) (
  output logic       adc_clk,
  output logic [7:0] adc_d
);

  // the ADC holds each byte 2.5 ns either side of its edge and nothing is promised outside
  localparam int HOLD_PS = 2500;

  logic [15:0] samples [0:MAX_SAMPLES-1];
  int count = 0;
  int period_ps = 31250;
  int start_ps = 0;
  int high_permille = 500;
  bit running = 1'b1;
  // held keeps the clock stopped as running does; a run of several parts uses it to start the clock
  // again at its time-zero phase without touching running, which the parts own
  bit held = 1'b0;
  bit playing = 1'b0;
  bit restart = 1'b0;
  int index = 0;
  longint edges = 0;

  task automatic load(input string path, input int length);
    for (int n = 0; n < MAX_SAMPLES; n++) begin
      samples[n] = 16'h0000;
    end
    $readmemh(path, samples, 0, length - 1);
    count = length;
  endtask

  // the file starts at the next sample boundary
  task automatic play();
    restart = 1'b1;
    index = 0;
  endtask

  function automatic logic [15:0] current();
    if (playing && index < count) begin
      return samples[index];
    end
    return 16'h0000;
  endfunction

  // clock and data
  initial begin
    int high_ps;
    int low_ps;
    logic [15:0] word;
    adc_clk = 1'b0;
    adc_d = 'x;
    // the bench sets start_ps at time zero
    #1ps;
    #(start_ps * 1ps);
    forever begin
      if (!running || held) begin
        adc_clk = 1'b0;
        adc_d = 'x;
        wait (running && !held);
      end
      high_ps = period_ps * high_permille / 1000;
      low_ps = period_ps - high_ps;
      if (restart) begin
        index = 0;
        playing = 1'b1;
        restart = 1'b0;
      end
      word = current();

      adc_d = word[15:8];
      #(HOLD_PS * 1ps);
      adc_clk = 1'b1;
      edges++;
      #(HOLD_PS * 1ps);
      adc_d = 'x;
      #((high_ps - 2 * HOLD_PS) * 1ps);

      adc_d = word[7:0];
      #(HOLD_PS * 1ps);
      adc_clk = 1'b0;
      #(HOLD_PS * 1ps);
      adc_d = 'x;
      if (playing && !restart) begin
        index++;
      end
      #((low_ps - 2 * HOLD_PS) * 1ps);
    end
  end

endmodule
