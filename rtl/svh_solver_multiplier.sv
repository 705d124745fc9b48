// Gain solver multiplier

module svh_solver_multiplier #(
    parameter int TAG_WIDTH = 4
) (
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 in_valid,
    input  logic [15:0]          in_a,
    input  logic [15:0]          in_b,
    input  logic [TAG_WIDTH-1:0] in_tag,
    output logic                 out_valid,
    output logic [31:0]          out_product,
    output logic [TAG_WIDTH-1:0] out_tag,
    output logic                 busy
);

    logic                 operand_valid;
    logic [15:0]          operand_a;
    logic [15:0]          operand_b;
    logic [TAG_WIDTH-1:0] operand_tag;
    logic                 partial_valid;
    logic [19:0]          partial [4];
    logic [TAG_WIDTH-1:0] partial_tag;
    logic [31:0]          product_sum;

    // Valid bits
    always_ff @(posedge clk) begin
        if (rst) begin
            operand_valid <= 1'b0;
            partial_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            operand_valid <= in_valid;
            partial_valid <= operand_valid;
            out_valid <= partial_valid;
        end
    end

    // Register the operands
    always_ff @(posedge clk) begin
        if (in_valid) begin
            operand_a <= in_a;
            operand_b <= in_b;
            operand_tag <= in_tag;
        end
    end

    // Form four 16 x 4 partial products
    always_ff @(posedge clk) begin
        if (operand_valid) begin
            for (int digit = 0; digit < 4; digit++) begin
                partial[digit] <= operand_a * operand_b[digit*4 +: 4];
            end
            partial_tag <= operand_tag;
        end
    end

    // Add the partial products
    assign product_sum = {12'd0, partial[0]}
                       + {8'd0, partial[1], 4'd0}
                       + {4'd0, partial[2], 8'd0}
                       + {partial[3], 12'd0};

    always_ff @(posedge clk) begin
        if (partial_valid) begin
            out_product <= product_sum;
            out_tag <= partial_tag;
        end
    end

    assign busy = operand_valid | partial_valid | out_valid;

endmodule
