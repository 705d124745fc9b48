// Output merge

module svh_out_merge #(
    parameter int LANES = 2
) (
    input  logic                clk,
    input  logic                port_rst,

    input  logic [LANES-1:0]    head_valid,
    input  logic [32*LANES-1:0] head_word,
    output logic [LANES-1:0]    head_take,

    output logic [63:0]         out_tdata,
    output logic [7:0]          out_tkeep,
    output logic                out_tvalid,
    input  logic                out_tready
);

    // Load the output register when it is empty or being taken
    logic load;
    assign load = !out_tvalid || out_tready;
    assign head_take = load ? head_valid : '0;

    logic [63:0] data_next;
    logic [7:0]  keep_next;

    always_comb begin
        data_next = '0;
        keep_next = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            data_next[32*lane +: 32] = head_valid[lane] ? head_word[32*lane +: 32] : 32'd0;
            keep_next[4*lane +: 4] = {4{head_valid[lane]}};
        end
    end

    always_ff @(posedge clk) begin
        if (port_rst) begin
            out_tvalid <= 1'b0;
            out_tkeep <= '0;
        end else if (load) begin
            out_tvalid <= |head_valid;
            out_tkeep <= keep_next;
        end
    end

    always_ff @(posedge clk) begin
        if (load)
            out_tdata <= data_next;
    end

endmodule
