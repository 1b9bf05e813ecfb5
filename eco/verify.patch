diff -ruN a/verify/xcheck_tb.sv b/verify/xcheck_tb.sv
--- a/verify/xcheck_tb.sv
+++ b/verify/xcheck_tb.sv
@@ -5,7 +5,7 @@
   localparam real CORE_PERIOD = 7.352;
   localparam real ADC_PERIOD = 31.25;
   localparam real SPI_HALF = 50.0;
-  localparam logic [15:0] CHIP_ID = 16'hC0A1;
+  localparam logic [15:0] CHIP_ID = 16'hC0A2;
 
   logic       core_clk = 1'b0;
   logic       rst_n = 1'bx;
