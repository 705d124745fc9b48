// Blend of two cameras, one channel

module svh_blend (
    input  logic        clk,
    input  logic [2:0]  stage_enable,
    input  logic [37:0] gained_a,
    input  logic [37:0] gained_b,
    input  logic [9:0]  weight,
    output logic [47:0] sum
);

    localparam int GAINED_WIDTH = 38;
    localparam int WEIGHT_WIDTH = 10;
    localparam int PART_WIDTH = 41;
    localparam int PAIR_WIDTH = 43;
    localparam int SUM_WIDTH = 48;

    logic [GAINED_WIDTH-1:0] row [WEIGHT_WIDTH];
    logic [PART_WIDTH-1:0] part_a_13;
    logic [PART_WIDTH-1:0] part_b_13;
    logic [PART_WIDTH-1:0] part_c_13;
    logic [PART_WIDTH-1:0] part_d_13;
    logic [PAIR_WIDTH-1:0] pair_low_14;
    logic [PAIR_WIDTH-1:0] pair_high_14;
    logic [SUM_WIDTH-1:0] sum_15;

    // Select one camera per weight bit
    // A plus sum(2^j * (w[j] ? B : A)) equals A * (1024 - w) + B * w. A zero weight never looks at B.
    for (genvar bit_index = 0; bit_index < WEIGHT_WIDTH; bit_index++) begin : g_row
        assign row[bit_index] = weight[bit_index] ? gained_b : gained_a;
    end

    // Add the rows in groups of three
    always_ff @(posedge clk) begin
        if (stage_enable[0]) begin
            part_a_13 <= PART_WIDTH'(gained_a) + PART_WIDTH'(row[0]) + (PART_WIDTH'(row[1]) << 1);
            part_b_13 <= PART_WIDTH'(row[2]) + (PART_WIDTH'(row[3]) << 1) + (PART_WIDTH'(row[4]) << 2);
            part_c_13 <= PART_WIDTH'(row[5]) + (PART_WIDTH'(row[6]) << 1) + (PART_WIDTH'(row[7]) << 2);
            part_d_13 <= PART_WIDTH'(row[8]) + (PART_WIDTH'(row[9]) << 1);
        end
    end

    // Add pairs of groups
    always_ff @(posedge clk) begin
        if (stage_enable[1]) begin
            pair_low_14 <= PAIR_WIDTH'(part_a_13) + (PAIR_WIDTH'(part_b_13) << 2);
            pair_high_14 <= PAIR_WIDTH'(part_c_13) + (PAIR_WIDTH'(part_d_13) << 3);
        end
    end

    // Add the halves
    always_ff @(posedge clk) begin
        if (stage_enable[2]) begin
            sum_15 <= SUM_WIDTH'(pair_low_14) + (SUM_WIDTH'(pair_high_14) << 5);
        end
    end

    assign sum = sum_15;

endmodule
