// Statistics memory
// The memory's clock runs only in the cycles that access it, through a clock gate beside the macro with the chip
// enable; scan shift forces the gate open. The chip enable stays on the macro's pin as well, so a gated cycle and
// a cycle with the enable low look the same to the macro: its read data holds the last word read.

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
        .enable      (enable),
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
