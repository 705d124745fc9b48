Release 1.2.1: view cases of check-views-rejects with used spares: the stand-in's netlist wires three spares
as a fix would, its spare table lists them, and a patch table that its layout does not carry out.

diff --git a/tests/cases/views/manifest.txt b/tests/cases/views/manifest.txt
index 6175107..2c29125 100644
--- a/tests/cases/views/manifest.txt
+++ b/tests/cases/views/manifest.txt
@@ -3,7 +3,7 @@ commit 97ebafc501f378f8629f031404e9be5a831aead7
 dd7cd3d2db1af792faab897f93a9929800cb1e4ca535ec77887e15974bcc6f3a  duplication.csv
 2f8ad634582ba8eb1f8197e0fce9faf5925ee197fbc78126ef7bcae3648d7cae  svh_top.lef
 d2d04578ce78973df816702dbd93d051c8a8456460a2abc106c1f8c8dad16b43  svh_top.spef
-edf992eeb6558dffd3e7904e81260514e35d8c2bf2fb826f9d0f6d759cea1d93  svh_top.v
+58383d8ad96071251501728e61b6ae1d31e9cbbea511fdc23b4551bf26dbce88  svh_top.v
 7b13306f4a74e6a1d5bbd731bf039f8b204789777705e3766c899a43f4770d97  svh_top_SS.lib
 e471e702742f66152072ed31444c54b79aa0ce0b93b33fea783c251b7b3df99c  svh_top_SS_clocks.csv
 c172349b25f6e150e02deacba867decc4e39fc5e5fb44010f885ba0fa5baa2ec  svh_top_func.sdc
@@ -11,4 +11,4 @@ c172349b25f6e150e02deacba867decc4e39fc5e5fb44010f885ba0fa5baa2ec  svh_top_func.s
 1043ff669fbeea7ebad444144ba80df235c450b2aeedeaa78a6dc6364fe0e74f  svh_top_shift.sdc
 8a0b2cc5bfaae1e2d85fa606c6352a808d128f03bf03282d479b91fc33fb9239  svh_top_shift_SS.lib
 e471e702742f66152072ed31444c54b79aa0ce0b93b33fea783c251b7b3df99c  svh_top_shift_SS_clocks.csv
-c193cffb57468beda2f1a478c8c064ba0c678806f913774728a9240076d81eeb  svh_top_spares.csv
+9c458f57b47817c5009aa6e9adc24e077742bbe7b920656c4c31498eaf5b3b58  svh_top_spares.csv
diff --git a/tests/cases/views/spares/patch.csv b/tests/cases/views/spares/patch.csv
new file mode 100644
index 0000000..3878a0f
--- /dev/null
+++ b/tests/cases/views/spares/patch.csv
@@ -0,0 +1,4 @@
+action,instance,pin,net,detail
+input,spare_g0_nand2_0,A,fix_term_a,
+input,spare_g0_nand2_0,B,fix_term_b,
+output,spare_g0_nand2_0,Y,fix_decode_n,nand2
diff --git a/tests/cases/views/svh_top.v b/tests/cases/views/svh_top.v
index 1c62429..da0c48c 100644
--- a/tests/cases/views/svh_top.v
+++ b/tests/cases/views/svh_top.v
@@ -42,21 +42,25 @@ module svh_top (core_clk,
  ICGx1_ASAP7_75t_L spare_g0_icg_0 (.ENA(spare_g0_low_1),
     .SE(spare_g0_low_1),
     .CLK(spare_g0_low_1));
- INVx2_ASAP7_75t_L spare_g0_inv_0 (.A(spare_g0_low_0));
+ INVx2_ASAP7_75t_L spare_g0_inv_0 (.A(fix_decode_n),
+    .Y(fix_select));
  INVx2_ASAP7_75t_L spare_g0_inv_1 (.A(spare_g0_low_0));
- AO22x1_ASAP7_75t_L spare_g0_mux2_0 (.A1(spare_g0_low_0),
-    .A2(spare_g0_low_0),
+ AO22x1_ASAP7_75t_L spare_g0_mux2_0 (.A1(fix_data_9),
+    .A2(fix_select),
     .B1(spare_g0_low_0),
-    .B2(spare_g0_low_0));
- NAND2x1_ASAP7_75t_L spare_g0_nand2_0 (.A(spare_g0_low_0),
-    .B(spare_g0_low_0));
+    .B2(spare_g0_low_0),
+    .Y(fix_read_9));
+ NAND2x1_ASAP7_75t_L spare_g0_nand2_0 (.A(fix_term_a),
+    .B(fix_term_b),
+    .Y(fix_decode_n));
  NAND2x1_ASAP7_75t_L spare_g0_nand2_1 (.A(spare_g0_low_0),
     .B(spare_g0_low_0),
     .Y(spare_g0_used));
  NOR2x1_ASAP7_75t_L spare_g0_nor2_0 (.A(spare_g0_low_0),
     .B(spare_g0_low_0));
  NOR2x1_ASAP7_75t_L spare_g0_nor2_1 (.A(spare_g0_low_0),
-    .B(spare_g0_low_0));
+    .B(spare_g0_low_0),
+    .Y(fix_select));
  OAI21x1_ASAP7_75t_L spare_g0_oai21_0 (.A1(spare_g0_low_1),
     .A2(spare_g0_low_1),
     .B(spare_g0_low_1));
@@ -64,8 +68,9 @@ module svh_top (core_clk,
     .A2(spare_g0_low_1),
     .B1(spare_g0_low_1),
     .B2(spare_g0_low_1));
- OR2x2_ASAP7_75t_L spare_g0_or2_0 (.A(spare_g0_low_0),
-    .B(spare_g0_low_0));
+ OR2x2_ASAP7_75t_L spare_g0_or2_0 (.A(fix_data_12),
+    .B(fix_decode_n),
+    .Y(fix_read_12));
  TIELOx1_ASAP7_75t_L spare_g0_tielo_0 (.L(spare_g0_low_0));
  TIELOx1_ASAP7_75t_L spare_g0_tielo_1 (.L(spare_g0_low_1));
  XNOR2x1_ASAP7_75t_L spare_g0_xnor2_0 (.B(spare_g0_low_0),
diff --git a/tests/cases/views/svh_top_spares.csv b/tests/cases/views/svh_top_spares.csv
index 3f93dc0..43477c5 100644
--- a/tests/cases/views/svh_top_spares.csv
+++ b/tests/cases/views/svh_top_spares.csv
@@ -1,20 +1,20 @@
-group,instance,cell,x_um,y_um,orientation,ties
-0,spare_g0_and2_0,AND2x2_ASAP7_75t_L,23.166,78.840,FN,A:spare_g0_low_0 B:spare_g0_low_0
-0,spare_g0_aoi21_0,AOI21x1_ASAP7_75t_L,23.706,78.840,FN,A1:spare_g0_low_0 A2:spare_g0_low_1 B:spare_g0_low_1
-0,spare_g0_aoi22_0,AOI22x1_ASAP7_75t_L,23.814,79.650,S,A1:spare_g0_low_1 A2:spare_g0_low_1 B1:spare_g0_low_1 B2:spare_g0_low_0
-0,spare_g0_buf_0,BUFx4_ASAP7_75t_L,24.030,78.570,FS,A:spare_g0_low_0
-0,spare_g0_icg_0,ICGx1_ASAP7_75t_L,23.328,79.110,FS,CLK:spare_g0_low_1 ENA:spare_g0_low_1 SE:spare_g0_low_1
-0,spare_g0_inv_0,INVx2_ASAP7_75t_L,23.490,78.840,N,A:spare_g0_low_0
-0,spare_g0_inv_1,INVx2_ASAP7_75t_L,23.490,79.380,N,A:spare_g0_low_0
-0,spare_g0_mux2_0,AO22x1_ASAP7_75t_L,21.654,79.110,S,A1:spare_g0_low_0 A2:spare_g0_low_0 B1:spare_g0_low_0 B2:spare_g0_low_0
-0,spare_g0_nand2_0,NAND2x1_ASAP7_75t_L,22.356,79.650,FS,A:spare_g0_low_0 B:spare_g0_low_0
-0,spare_g0_nand2_1,NAND2x1_ASAP7_75t_L,22.302,79.380,FN,A:spare_g0_low_0 B:spare_g0_low_0
-0,spare_g0_nor2_0,NOR2x1_ASAP7_75t_L,23.382,78.570,S,A:spare_g0_low_0 B:spare_g0_low_0
-0,spare_g0_nor2_1,NOR2x1_ASAP7_75t_L,23.706,78.570,FS,A:spare_g0_low_0 B:spare_g0_low_0
-0,spare_g0_oai21_0,OAI21x1_ASAP7_75t_L,24.030,78.300,N,A1:spare_g0_low_1 A2:spare_g0_low_1 B:spare_g0_low_1
-0,spare_g0_oai22_0,OAI22x1_ASAP7_75t_L,22.626,79.380,N,A1:spare_g0_low_1 A2:spare_g0_low_1 B1:spare_g0_low_1 B2:spare_g0_low_1
-0,spare_g0_or2_0,OR2x2_ASAP7_75t_L,23.166,79.380,FN,A:spare_g0_low_0 B:spare_g0_low_0
-0,spare_g0_tielo_0,TIELOx1_ASAP7_75t_L,22.086,79.380,N,
-0,spare_g0_tielo_1,TIELOx1_ASAP7_75t_L,23.166,79.110,S,
-0,spare_g0_xnor2_0,XNOR2x1_ASAP7_75t_L,23.706,79.380,N,A:spare_g0_low_0 B:spare_g0_low_0
-0,spare_g0_xor2_0,XOR2x1_ASAP7_75t_L,21.654,79.380,FN,A:spare_g0_low_0 B:spare_g0_low_0
+group,instance,cell,x_um,y_um,orientation,ties,use,function,nets
+0,spare_g0_and2_0,AND2x2_ASAP7_75t_L,23.166,78.840,FN,A:spare_g0_low_0 B:spare_g0_low_0,free,,
+0,spare_g0_aoi21_0,AOI21x1_ASAP7_75t_L,23.706,78.840,FN,A1:spare_g0_low_0 A2:spare_g0_low_1 B:spare_g0_low_1,free,,
+0,spare_g0_aoi22_0,AOI22x1_ASAP7_75t_L,23.814,79.650,S,A1:spare_g0_low_1 A2:spare_g0_low_1 B1:spare_g0_low_1 B2:spare_g0_low_0,free,,
+0,spare_g0_buf_0,BUFx4_ASAP7_75t_L,24.030,78.570,FS,A:spare_g0_low_0,free,,
+0,spare_g0_icg_0,ICGx1_ASAP7_75t_L,23.328,79.110,FS,CLK:spare_g0_low_1 ENA:spare_g0_low_1 SE:spare_g0_low_1,free,,
+0,spare_g0_inv_0,INVx2_ASAP7_75t_L,23.490,78.840,N,,used,inv -> fix_select,A:fix_decode_n Y:fix_select
+0,spare_g0_inv_1,INVx2_ASAP7_75t_L,23.490,79.380,N,A:spare_g0_low_0,free,,
+0,spare_g0_mux2_0,AO22x1_ASAP7_75t_L,21.654,79.110,S,B1:spare_g0_low_0 B2:spare_g0_low_0,used,mux2 -> fix_read_9,A1:fix_data_9 A2:fix_select Y:fix_read_9
+0,spare_g0_nand2_0,NAND2x1_ASAP7_75t_L,22.356,79.650,FS,,used,nand2 -> fix_decode_n,A:fix_term_a B:fix_term_b Y:fix_decode_n
+0,spare_g0_nand2_1,NAND2x1_ASAP7_75t_L,22.302,79.380,FN,A:spare_g0_low_0 B:spare_g0_low_0,free,,
+0,spare_g0_nor2_0,NOR2x1_ASAP7_75t_L,23.382,78.570,S,A:spare_g0_low_0 B:spare_g0_low_0,free,,
+0,spare_g0_nor2_1,NOR2x1_ASAP7_75t_L,23.706,78.570,FS,A:spare_g0_low_0 B:spare_g0_low_0,free,,
+0,spare_g0_oai21_0,OAI21x1_ASAP7_75t_L,24.030,78.300,N,A1:spare_g0_low_1 A2:spare_g0_low_1 B:spare_g0_low_1,free,,
+0,spare_g0_oai22_0,OAI22x1_ASAP7_75t_L,22.626,79.380,N,A1:spare_g0_low_1 A2:spare_g0_low_1 B1:spare_g0_low_1 B2:spare_g0_low_1,free,,
+0,spare_g0_or2_0,OR2x2_ASAP7_75t_L,23.166,79.380,FN,,used,or2 -> fix_read_12,A:fix_data_12 B:fix_select Y:fix_read_12
+0,spare_g0_tielo_0,TIELOx1_ASAP7_75t_L,22.086,79.380,N,,tie,,
+0,spare_g0_tielo_1,TIELOx1_ASAP7_75t_L,23.166,79.110,S,,tie,,
+0,spare_g0_xnor2_0,XNOR2x1_ASAP7_75t_L,23.706,79.380,N,A:spare_g0_low_0 B:spare_g0_low_0,free,,
+0,spare_g0_xor2_0,XOR2x1_ASAP7_75t_L,21.654,79.380,FN,A:spare_g0_low_0 B:spare_g0_low_0,free,,
