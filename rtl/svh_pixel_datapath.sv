// Pixel datapath of a lane

module svh_pixel_datapath (
    input  logic         clk,
    input  logic         rst,
    input  logic         in_valid,
    input  logic         in_last,
    input  logic         two_camera,
    input  logic [127:0] taps_a,
    input  logic [127:0] taps_b,
    input  logic [11:0]  frac_a,
    input  logic [11:0]  frac_b,
    input  logic [9:0]   weight,
    input  logic [47:0]  gains_a,
    input  logic [47:0]  gains_b,
    output logic         out_valid,
    output logic [31:0]  out_word,
    output logic         sample_valid,
    output logic         sample_last,
    output logic [29:0]  samples_a,
    output logic [29:0]  samples_b
);

    // Registers are numbered by the pipeline cycle that loads them. The inputs arrive in cycle 6 (N), the
    // samples are visible in cycle 10 (N+4) and out_word in cycle 19 (N+13).
    localparam int FIRST_STAGE = 6;
    localparam int SAMPLE_STAGE = 9;
    localparam int BLEND_STAGE = 13;
    localparam int LAST_STAGE = 18;
    localparam int TAP_WIDTH = 32;
    localparam int WEIGHT_WIDTH = 10;
    localparam int GAINS_WIDTH = 48;
    localparam int SAMPLE_WIDTH = 22;
    localparam int GAINED_WIDTH = 38;
    localparam int SUM_WIDTH = 48;
    localparam int CHANNEL_WIDTH = 10;

    logic [LAST_STAGE:FIRST_STAGE] stage_valid;
    logic [LAST_STAGE:FIRST_STAGE] stage_last;
    logic [LAST_STAGE:FIRST_STAGE] stage_error;
    logic [BLEND_STAGE-1:FIRST_STAGE][WEIGHT_WIDTH-1:0] stage_weight;
    logic [SAMPLE_STAGE:FIRST_STAGE][GAINS_WIDTH-1:0] stage_gains_a;
    logic [SAMPLE_STAGE:FIRST_STAGE][GAINS_WIDTH-1:0] stage_gains_b;
    logic [3:0] tap_fail_a;
    logic [3:0] tap_fail_b;
    logic [3*SAMPLE_WIDTH-1:0] bilinear_a;
    logic [3*SAMPLE_WIDTH-1:0] bilinear_b;
    logic [3*GAINED_WIDTH-1:0] gained_a;
    logic [3*GAINED_WIDTH-1:0] gained_b;
    logic [3*CHANNEL_WIDTH-1:0] channels;

    // Advance the valids
    always_ff @(posedge clk) begin
        if (rst) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[LAST_STAGE-1:FIRST_STAGE], in_valid};
        end
    end

    // Check the parity of every tap
    for (genvar tap = 0; tap < 4; tap++) begin : g_parity
        logic [TAP_WIDTH-1:0] word_a;
        logic [TAP_WIDTH-1:0] word_b;

        assign word_a = taps_a[tap*TAP_WIDTH +: TAP_WIDTH];
        assign word_b = taps_b[tap*TAP_WIDTH +: TAP_WIDTH];
        assign tap_fail_a[tap] = (word_a[30] ^ (^word_a[14:0])) | (word_a[31] ^ (^word_a[29:15]));
        assign tap_fail_b[tap] = (word_b[30] ^ (^word_b[14:0])) | (word_b[31] ^ (^word_b[29:15]));
    end

    // Load the first stage
    // A one-camera pixel takes a zero weight, so the blend passes 1024 times camera A.
    always_ff @(posedge clk) begin
        if (in_valid) begin
            stage_last[FIRST_STAGE] <= in_last;
            stage_error[FIRST_STAGE] <= (|tap_fail_a) | (two_camera & (|tap_fail_b));
            stage_weight[FIRST_STAGE] <= two_camera ? weight : '0;
            stage_gains_a[FIRST_STAGE] <= gains_a;
            stage_gains_b[FIRST_STAGE] <= gains_b;
        end
    end

    // Carry the flags, weight and gains along
    for (genvar stage = FIRST_STAGE + 1; stage <= LAST_STAGE; stage++) begin : g_stage
        always_ff @(posedge clk) begin
            if (stage_valid[stage-1]) begin
                stage_last[stage] <= stage_last[stage-1];
                stage_error[stage] <= stage_error[stage-1];
            end
        end

        if (stage < BLEND_STAGE) begin : g_weight
            always_ff @(posedge clk) begin
                if (stage_valid[stage-1]) begin
                    stage_weight[stage] <= stage_weight[stage-1];
                end
            end
        end

        if (stage <= SAMPLE_STAGE) begin : g_gains
            always_ff @(posedge clk) begin
                if (stage_valid[stage-1]) begin
                    stage_gains_a[stage] <= stage_gains_a[stage-1];
                    stage_gains_b[stage] <= stage_gains_b[stage-1];
                end
            end
        end
    end

    // Sample both cameras in cycles 6 to 9
    svh_bilinear u_bilinear_a (
        .clk          (clk),
        .stage_enable ({stage_valid[8:6], in_valid}),
        .values       ({taps_a[125:96], taps_a[93:64], taps_a[61:32], taps_a[29:0]}),
        .frac         (frac_a),
        .bilinear     (bilinear_a)
    );

    svh_bilinear u_bilinear_b (
        .clk          (clk),
        .stage_enable ({stage_valid[8:6], in_valid}),
        .values       ({taps_b[125:96], taps_b[93:64], taps_b[61:32], taps_b[29:0]}),
        .frac         (frac_b),
        .bilinear     (bilinear_b)
    );

    // Apply the gains in cycles 10 to 12
    svh_gain u_gain_a (
        .clk          (clk),
        .stage_enable (stage_valid[11:9]),
        .bilinear     (bilinear_a),
        .gains        (stage_gains_a[SAMPLE_STAGE]),
        .gained       (gained_a)
    );

    svh_gain u_gain_b (
        .clk          (clk),
        .stage_enable (stage_valid[11:9]),
        .bilinear     (bilinear_b),
        .gains        (stage_gains_b[SAMPLE_STAGE]),
        .gained       (gained_b)
    );

    // Blend in cycles 13 to 15, then round and clamp in cycles 16 to 18
    for (genvar channel = 0; channel < 3; channel++) begin : g_channel
        logic [SUM_WIDTH-1:0] sum;

        svh_blend u_blend (
            .clk          (clk),
            .stage_enable (stage_valid[14:12]),
            .gained_a     (gained_a[channel*GAINED_WIDTH +: GAINED_WIDTH]),
            .gained_b     (gained_b[channel*GAINED_WIDTH +: GAINED_WIDTH]),
            .weight       (stage_weight[BLEND_STAGE-1]),
            .sum          (sum)
        );

        svh_round_clamp u_round_clamp (
            .clk          (clk),
            .stage_enable (stage_valid[17:15]),
            .sum          (sum),
            .channel      (channels[channel*CHANNEL_WIDTH +: CHANNEL_WIDTH])
        );
    end

    // Pack the output word with red in bits 29:20
    assign out_valid = stage_valid[LAST_STAGE];
    assign out_word = {stage_last[LAST_STAGE], stage_error[LAST_STAGE], channels[9:0], channels[19:10],
                       channels[29:20]};

    // Truncate the samples for the block statistics
    assign sample_valid = stage_valid[SAMPLE_STAGE];
    assign sample_last = stage_last[SAMPLE_STAGE];

    for (genvar channel = 0; channel < 3; channel++) begin : g_sample
        assign samples_a[channel*CHANNEL_WIDTH +: CHANNEL_WIDTH] = bilinear_a[channel*SAMPLE_WIDTH+12 +: CHANNEL_WIDTH];
        assign samples_b[channel*CHANNEL_WIDTH +: CHANNEL_WIDTH] = bilinear_b[channel*SAMPLE_WIDTH+12 +: CHANNEL_WIDTH];
    end

endmodule
