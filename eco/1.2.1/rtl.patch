Release 1.2.1, metal-only fix on release 1.2: the read-only register REVISION at word address 0x0A (byte
0x028) reads 0x0000_1201 (base-layer release 1.2 in bits 15:8, metal revision 1 in bits 7:0).

diff --git a/rtl/svh_regs.sv b/rtl/svh_regs.sv
index e3b4d2e..74b8a91 100644
--- a/rtl/svh_regs.sv
+++ b/rtl/svh_regs.sv
@@ -40,6 +40,9 @@ module svh_regs #(
 
     localparam logic [31:0] ID_VALUE = 32'h4B53_5648;
 
+    // Base-layer release 1.2 in bits 15:8, metal revision 1 in bits 7:0
+    localparam logic [31:0] REVISION_VALUE = 32'h0000_1201;
+
     // Word addresses
     localparam logic [7:0] ADDRESS_ID        = 8'h00;
     localparam logic [7:0] ADDRESS_CONTROL   = 8'h01;
@@ -51,6 +54,7 @@ module svh_regs #(
     localparam logic [7:0] ADDRESS_CORRECTED = 8'h07;
     localparam logic [7:0] ADDRESS_UNCORRECT = 8'h08;
     localparam logic [7:0] ADDRESS_FRAMING   = 8'h09;
+    localparam logic [7:0] ADDRESS_REVISION  = 8'h0A;
     localparam logic [7:0] ADDRESS_MANUAL    = 8'h10;
     localparam logic [7:0] ADDRESS_GAIN      = 8'h20;
 
@@ -254,6 +258,7 @@ module svh_regs #(
             ADDRESS_CORRECTED: read_value = {16'd0, corrected_count};
             ADDRESS_UNCORRECT: read_value = {16'd0, uncorrect_count};
             ADDRESS_FRAMING:   read_value = {16'd0, framing_count};
+            ADDRESS_REVISION:  read_value = REVISION_VALUE;
             default: begin
                 for (int index = 0; index < 12; index++) begin
                     if (access_address == ADDRESS_MANUAL + 8'(index))
