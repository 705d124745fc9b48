deliberate test bug: REVISION decoded at word address 0x0B, where 0x02C must read zero

--- a/build/eco_1.2.1/src/rtl/svh_regs.sv
+++ b/build/eco_1.2.1/src/rtl/svh_regs.sv
@@ -54,7 +54,7 @@
     localparam logic [7:0] ADDRESS_CORRECTED = 8'h07;
     localparam logic [7:0] ADDRESS_UNCORRECT = 8'h08;
     localparam logic [7:0] ADDRESS_FRAMING   = 8'h09;
-    localparam logic [7:0] ADDRESS_REVISION  = 8'h0A;
+    localparam logic [7:0] ADDRESS_REVISION  = 8'h0B;
     localparam logic [7:0] ADDRESS_MANUAL    = 8'h10;
     localparam logic [7:0] ADDRESS_GAIN      = 8'h20;
 
