// Port list of a small stand-in for svh_top
module svh_top (core_clk,
    core_rst_n,
    ring_clk,
    scan_en,
    scan_mode,
    cmd_tvalid,
    cmd_tdata,
    cmd_tready,
    out_tvalid,
    out_tdata,
    ring_in_data,
    ring_out_data,
    scan_in,
    scan_out);
 input core_clk;
 input core_rst_n;
 input ring_clk;
 input scan_en;
 input scan_mode;
 input cmd_tvalid;
 input [1:0] cmd_tdata;
 output cmd_tready;
 output out_tvalid;
 output [1:0] out_tdata;
 input [1:0] ring_in_data;
 output [1:0] ring_out_data;
 input [1:0] scan_in;
 output [1:0] scan_out;
 AND2x2_ASAP7_75t_L spare_g0_and2_0 (.A(spare_g0_low_0),
    .B(spare_g0_low_0));
 AOI21x1_ASAP7_75t_L spare_g0_aoi21_0 (.A1(spare_g0_low_0),
    .A2(spare_g0_low_1),
    .B(spare_g0_low_1));
 AOI22x1_ASAP7_75t_L spare_g0_aoi22_0 (.A1(spare_g0_low_1),
    .A2(spare_g0_low_1),
    .B1(spare_g0_low_1),
    .B2(spare_g0_low_1));
 BUFx4_ASAP7_75t_L spare_g0_buf_0 (.A(spare_g0_low_0));
 DFFHQNx2_ASAP7_75t_L spare_g0_dff_0 (.CLK(spare_g0_low_1),
    .D(spare_g0_low_1));
 ICGx1_ASAP7_75t_L spare_g0_icg_0 (.ENA(spare_g0_low_1),
    .SE(spare_g0_low_1),
    .CLK(spare_g0_low_1));
 INVx2_ASAP7_75t_L spare_g0_inv_0 (.A(fix_decode_n),
    .Y(fix_select));
 INVx2_ASAP7_75t_L spare_g0_inv_1 (.A(spare_g0_low_0));
 AO22x1_ASAP7_75t_L spare_g0_mux2_0 (.A1(fix_data_9),
    .A2(fix_select),
    .B1(spare_g0_low_0),
    .B2(spare_g0_low_0),
    .Y(fix_read_9));
 NAND2x1_ASAP7_75t_L spare_g0_nand2_0 (.A(fix_term_a),
    .B(fix_term_b),
    .Y(fix_decode_n));
 NAND2x1_ASAP7_75t_L spare_g0_nand2_1 (.A(spare_g0_low_0),
    .B(spare_g0_low_0),
    .Y(spare_g0_used));
 NOR2x1_ASAP7_75t_L spare_g0_nor2_0 (.A(spare_g0_low_0),
    .B(spare_g0_low_0));
 NOR2x1_ASAP7_75t_L spare_g0_nor2_1 (.A(spare_g0_low_0),
    .B(spare_g0_low_0),
    .Y(fix_select));
 OAI21x1_ASAP7_75t_L spare_g0_oai21_0 (.A1(spare_g0_low_1),
    .A2(spare_g0_low_1),
    .B(spare_g0_low_1));
 OAI22x1_ASAP7_75t_L spare_g0_oai22_0 (.A1(spare_g0_low_1),
    .A2(spare_g0_low_1),
    .B1(spare_g0_low_1),
    .B2(spare_g0_low_1));
 OR2x2_ASAP7_75t_L spare_g0_or2_0 (.A(fix_data_12),
    .B(fix_decode_n),
    .Y(fix_read_12));
 TIELOx1_ASAP7_75t_L spare_g0_tielo_0 (.L(spare_g0_low_0));
 TIELOx1_ASAP7_75t_L spare_g0_tielo_1 (.L(spare_g0_low_1));
 XNOR2x1_ASAP7_75t_L spare_g0_xnor2_0 (.B(spare_g0_low_0),
    .A(spare_g0_low_0));
 XOR2x1_ASAP7_75t_L spare_g0_xor2_0 (.A(spare_g0_low_0),
    .B(spare_g0_low_0));
endmodule
