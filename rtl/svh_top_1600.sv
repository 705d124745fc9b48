// Kurtatsch-SVH 1.6 GHz speed grade: the two-lane block under its own cell name

module svh_top_1600 #(
    parameter int LANES = 2
) (
    input  logic         core_clk,
    input  logic         core_rst_n,

    input  logic [127:0] cmd_tdata,
    input  logic         cmd_tvalid,
    input  logic         cmd_tlast,
    output logic         cmd_tready,

    input  logic [255:0] fill_tdata,
    input  logic         fill_tvalid,
    input  logic         fill_tlast,
    output logic         fill_tready,

    output logic [63:0]  out_tdata,
    output logic [7:0]   out_tkeep,
    output logic         out_tvalid,
    input  logic         out_tready,

    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic         ring_in_valid,
    input  logic [31:0]  ring_in_data,
    output logic         ring_out_valid,
    output logic [31:0]  ring_out_data,

    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    // The speed grade is the two-lane block. The parameter exists so that synthesis and the checks can pass the
    // lane count to every top in the same way.
    if (LANES != 2) begin : g_lane_count
        $error("svh_top_1600 is built with LANES = 2");
    end

    svh_top #(
        .LANES (2)
    ) u_block (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .cmd_tdata      (cmd_tdata),
        .cmd_tvalid     (cmd_tvalid),
        .cmd_tlast      (cmd_tlast),
        .cmd_tready     (cmd_tready),
        .fill_tdata     (fill_tdata),
        .fill_tvalid    (fill_tvalid),
        .fill_tlast     (fill_tlast),
        .fill_tready    (fill_tready),
        .out_tdata      (out_tdata),
        .out_tkeep      (out_tkeep),
        .out_tvalid     (out_tvalid),
        .out_tready     (out_tready),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

endmodule
