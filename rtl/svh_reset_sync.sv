// Reset synchronizer

module svh_reset_sync (
    input  logic clk,
    input  logic rst_n_pin,
    input  logic scan_mode,
    output logic port_rst,
    output logic logic_rst
);

    logic first_stage;
    logic second_stage;
    logic logic_stage;

    // Synchronize assertion and release alike
    always_ff @(posedge clk) begin
        first_stage <= ~rst_n_pin;
        second_stage <= first_stage;
        logic_stage <= second_stage;
    end

    // Let the pin drive both resets in scan mode
    assign port_rst = scan_mode ? ~rst_n_pin : second_stage;
    assign logic_rst = scan_mode ? ~rst_n_pin : logic_stage;

endmodule
