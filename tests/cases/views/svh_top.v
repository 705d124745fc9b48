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
endmodule
