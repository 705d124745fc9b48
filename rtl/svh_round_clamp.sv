// Rounding and clamp of one channel

module svh_round_clamp (
    input  logic        clk,
    input  logic [2:0]  stage_enable,
    input  logic [47:0] sum,
    output logic [9:0]  channel
);

    localparam int FRACTION_BITS = 36;
    localparam int QUOTIENT_WIDTH = 12;
    localparam int CHANNEL_WIDTH = 10;
    localparam logic [CHANNEL_WIDTH-1:0] CHANNEL_MAX = '1;

    logic [QUOTIENT_WIDTH-1:0] quotient_16;
    logic half_16;
    logic sticky_16;
    logic round_up;
    logic [QUOTIENT_WIDTH:0] rounded_17;
    logic [CHANNEL_WIDTH-1:0] channel_18;

    // Split off the integer, the half bit and a sticky bit
    always_ff @(posedge clk) begin
        if (stage_enable[0]) begin
            quotient_16 <= sum[47:FRACTION_BITS];
            half_16 <= sum[FRACTION_BITS-1];
            sticky_16 <= |sum[FRACTION_BITS-2:0];
        end
    end

    // Round half to even
    assign round_up = half_16 & (sticky_16 | quotient_16[0]);

    always_ff @(posedge clk) begin
        if (stage_enable[1]) begin
            rounded_17 <= (QUOTIENT_WIDTH+1)'(quotient_16) + (QUOTIENT_WIDTH+1)'(round_up);
        end
    end

    // Clamp to the channel range
    always_ff @(posedge clk) begin
        if (stage_enable[2]) begin
            if (|rounded_17[QUOTIENT_WIDTH:CHANNEL_WIDTH]) begin
                channel_18 <= CHANNEL_MAX;
            end else begin
                channel_18 <= rounded_17[CHANNEL_WIDTH-1:0];
            end
        end
    end

    assign channel = channel_18;

endmodule
