deliberate test bug: REVISION reads 0x0000_0201, bit 12 lost

--- a/build/eco_1.2.1/src/rtl/svh_regs.sv
+++ b/build/eco_1.2.1/src/rtl/svh_regs.sv
@@ -41,7 +41,7 @@
     localparam logic [31:0] ID_VALUE = 32'h4B53_5648;
 
     // Base-layer release 1.2 in bits 15:8, metal revision 1 in bits 7:0
-    localparam logic [31:0] REVISION_VALUE = 32'h0000_1201;
+    localparam logic [31:0] REVISION_VALUE = 32'h0000_0201;
 
     // Word addresses
     localparam logic [7:0] ADDRESS_ID        = 8'h00;
