module crx_ddr_out (
  input  logic clk,
  input  logic clk_n,
  input  logic rst_n,
  input  logic rise_data,
  input  logic fall_data,
  input  logic enable,
  output logic q
);

  logic rise_reg;
  logic fall_reg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_reg <= 1'b0;
    end else begin
      rise_reg <= rise_data ^ fall_reg;
    end
  end

  always_ff @(posedge clk_n or negedge rst_n) begin
    if (!rst_n) begin
      fall_reg <= 1'b0;
    end else begin
      fall_reg <= fall_data ^ rise_reg;
    end
  end

  // no clock reaches the pin, only the two registers
  assign q = (rise_reg ^ fall_reg) & enable;

endmodule
