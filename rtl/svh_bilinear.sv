// Bilinear sample of one camera

module svh_bilinear (
    input  logic         clk,
    input  logic [3:0]   stage_enable,
    input  logic [119:0] values,
    input  logic [11:0]  frac,
    output logic [65:0]  bilinear
);

    localparam int PIXEL_WIDTH = 10;
    localparam int VALUE_WIDTH = 30;
    localparam int FRACTION_WIDTH = 6;
    localparam int HALF_WIDTH = 13;
    localparam int ROW_WIDTH = 16;
    localparam int PART_WIDTH = 19;
    localparam int SAMPLE_WIDTH = 22;

    logic [FRACTION_WIDTH-1:0] fy_6;
    logic [FRACTION_WIDTH-1:0] fy_7;

    // Register fy
    always_ff @(posedge clk) begin
        if (stage_enable[0]) begin
            fy_6 <= frac[11:6];
        end
    end

    always_ff @(posedge clk) begin
        if (stage_enable[1]) begin
            fy_7 <= fy_6;
        end
    end

    // Channel c = 0 is red, stored in pixel bits 29:20
    for (genvar channel = 0; channel < 3; channel++) begin : g_channel
        localparam int LOW = PIXEL_WIDTH * (2 - channel);

        logic [PIXEL_WIDTH-1:0] t00;
        logic [PIXEL_WIDTH-1:0] t10;
        logic [PIXEL_WIDTH-1:0] t01;
        logic [PIXEL_WIDTH-1:0] t11;
        logic [PIXEL_WIDTH-1:0] top_row [FRACTION_WIDTH];
        logic [PIXEL_WIDTH-1:0] bottom_row [FRACTION_WIDTH];
        logic [HALF_WIDTH-1:0] top_lower_6;
        logic [HALF_WIDTH-1:0] top_upper_6;
        logic [HALF_WIDTH-1:0] bottom_lower_6;
        logic [HALF_WIDTH-1:0] bottom_upper_6;
        logic [ROW_WIDTH-1:0] top_7;
        logic [ROW_WIDTH-1:0] bottom_7;
        logic [ROW_WIDTH-1:0] column_row [FRACTION_WIDTH];
        logic [PART_WIDTH-1:0] lower_sum;
        logic [PART_WIDTH-1:0] upper_sum;
        logic [PART_WIDTH-1:0] lower_8;
        logic [PART_WIDTH-1:0] upper_8;
        logic [SAMPLE_WIDTH-1:0] sample_9;

        assign t00 = values[0*VALUE_WIDTH+LOW +: PIXEL_WIDTH];
        assign t10 = values[1*VALUE_WIDTH+LOW +: PIXEL_WIDTH];
        assign t01 = values[2*VALUE_WIDTH+LOW +: PIXEL_WIDTH];
        assign t11 = values[3*VALUE_WIDTH+LOW +: PIXEL_WIDTH];

        // Select one tap per fx bit
        // The left tap plus sum(2^j * (fx[j] ? right : left)) equals left * (64 - fx) + right * fx.
        for (genvar bit_index = 0; bit_index < FRACTION_WIDTH; bit_index++) begin : g_x_row
            assign top_row[bit_index] = frac[bit_index] ? t10 : t00;
            assign bottom_row[bit_index] = frac[bit_index] ? t11 : t01;
        end

        // Interpolate along x in two parts
        always_ff @(posedge clk) begin
            if (stage_enable[0]) begin
                top_lower_6 <= HALF_WIDTH'(t00)
                             + HALF_WIDTH'(top_row[0])
                             + (HALF_WIDTH'(top_row[1]) << 1)
                             + (HALF_WIDTH'(top_row[2]) << 2);
                top_upper_6 <= HALF_WIDTH'(top_row[3])
                             + (HALF_WIDTH'(top_row[4]) << 1)
                             + (HALF_WIDTH'(top_row[5]) << 2);
                bottom_lower_6 <= HALF_WIDTH'(t01)
                                + HALF_WIDTH'(bottom_row[0])
                                + (HALF_WIDTH'(bottom_row[1]) << 1)
                                + (HALF_WIDTH'(bottom_row[2]) << 2);
                bottom_upper_6 <= HALF_WIDTH'(bottom_row[3])
                                + (HALF_WIDTH'(bottom_row[4]) << 1)
                                + (HALF_WIDTH'(bottom_row[5]) << 2);
            end
        end

        // Join the x parts
        always_ff @(posedge clk) begin
            if (stage_enable[1]) begin
                top_7 <= ROW_WIDTH'(top_lower_6) + (ROW_WIDTH'(top_upper_6) << 3);
                bottom_7 <= ROW_WIDTH'(bottom_lower_6) + (ROW_WIDTH'(bottom_upper_6) << 3);
            end
        end

        // Select one row per fy bit
        for (genvar bit_index = 0; bit_index < FRACTION_WIDTH; bit_index++) begin : g_y_row
            assign column_row[bit_index] = fy_7[bit_index] ? bottom_7 : top_7;
        end

        // Interpolate along y in two parts
        assign lower_sum = PART_WIDTH'(top_7)
                         + PART_WIDTH'(column_row[0])
                         + (PART_WIDTH'(column_row[1]) << 1)
                         + (PART_WIDTH'(column_row[2]) << 2);
        assign upper_sum = PART_WIDTH'(column_row[3])
                         + (PART_WIDTH'(column_row[4]) << 1)
                         + (PART_WIDTH'(column_row[5]) << 2);

        always_ff @(posedge clk) begin
            if (stage_enable[2]) begin
                lower_8 <= lower_sum;
                upper_8 <= upper_sum;
            end
        end

        // Join the y parts
        always_ff @(posedge clk) begin
            if (stage_enable[3]) begin
                sample_9 <= SAMPLE_WIDTH'(lower_8) + (SAMPLE_WIDTH'(upper_8) << 3);
            end
        end

        assign bilinear[channel*SAMPLE_WIDTH +: SAMPLE_WIDTH] = sample_9;
    end

endmodule
