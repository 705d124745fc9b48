// Camera gain of one camera

module svh_gain (
    input  logic         clk,
    input  logic [2:0]   stage_enable,
    input  logic [65:0]  bilinear,
    input  logic [47:0]  gains,
    output logic [113:0] gained
);

    localparam int SAMPLE_WIDTH = 22;
    localparam int GAIN_WIDTH = 16;
    localparam int NIBBLE_WIDTH = 26;
    localparam int BYTE_WIDTH = 30;
    localparam int GAINED_WIDTH = 38;

    for (genvar channel = 0; channel < 3; channel++) begin : g_channel
        logic [SAMPLE_WIDTH-1:0] sample;
        logic [GAIN_WIDTH-1:0] gain;
        logic [NIBBLE_WIDTH-1:0] nibble_product_10 [4];
        logic [BYTE_WIDTH-1:0] low_product_11;
        logic [BYTE_WIDTH-1:0] high_product_11;
        logic [GAINED_WIDTH-1:0] gained_12;

        assign sample = bilinear[channel*SAMPLE_WIDTH +: SAMPLE_WIDTH];
        assign gain = gains[channel*GAIN_WIDTH +: GAIN_WIDTH];

        // Multiply by each gain nibble
        for (genvar nibble = 0; nibble < 4; nibble++) begin : g_nibble
            always_ff @(posedge clk) begin
                if (stage_enable[0]) begin
                    nibble_product_10[nibble] <= NIBBLE_WIDTH'(sample) * NIBBLE_WIDTH'(gain[4*nibble +: 4]);
                end
            end
        end

        // Add the nibble products in pairs
        always_ff @(posedge clk) begin
            if (stage_enable[1]) begin
                low_product_11 <= BYTE_WIDTH'(nibble_product_10[0]) + (BYTE_WIDTH'(nibble_product_10[1]) << 4);
                high_product_11 <= BYTE_WIDTH'(nibble_product_10[2]) + (BYTE_WIDTH'(nibble_product_10[3]) << 4);
            end
        end

        // Add the byte products
        always_ff @(posedge clk) begin
            if (stage_enable[2]) begin
                gained_12 <= GAINED_WIDTH'(low_product_11) + (GAINED_WIDTH'(high_product_11) << 8);
            end
        end

        assign gained[channel*GAINED_WIDTH +: GAINED_WIDTH] = gained_12;
    end

endmodule
