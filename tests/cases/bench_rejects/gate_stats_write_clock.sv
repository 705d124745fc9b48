// Statistics memory clocked only by its writes

module svh_stats_ram (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         enable,
    input  logic         write_enable,
    input  logic [7:0]   address,
    input  logic [127:0] write_data,
    output logic [127:0] read_data
);

    logic ram_clk;

    svh_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (scan_en),
        .gated_clk   (ram_clk)
    );

    fakeram_256x128 u_macro (
        .clk     (ram_clk),
        .ce_in   (enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
