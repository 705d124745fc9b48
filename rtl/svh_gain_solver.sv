// Gain solver

module svh_gain_solver (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         solve_start,
    input  logic         solver_word_valid,
    input  logic [119:0] solver_word,
    input  logic [15:0]  lambda,
    input  logic [7:0]   fraction,
    input  logic [15:0]  max_step,
    output logic         solver_read_valid,
    output logic [7:0]   solver_read_index,
    output logic         solve_done,
    output logic [191:0] applied_gains,
    output logic         busy
);

    localparam int SUM_WIDTH = 31;
    localparam int MEAN_WIDTH = 12;
    localparam int DENOMINATOR_WIDTH = 32;
    localparam int NUMERATOR_WIDTH = 48;
    localparam int ACCUMULATOR_WIDTH = 69;
    localparam int RING_DEPTH = 24;
    localparam int GAIN_WIDTH = 16;
    localparam logic [GAIN_WIDTH-1:0] GAIN_ONE = 16'd16384;
    localparam logic [4:0] SHIFT_LIMIT = 5'd19;

    typedef enum logic [4:0] {
        IDLE,
        WAIT_WORD,
        PRODUCTS,
        FLUSH,
        DRAIN,
        ALIGN,
        NUMERATOR,
        NUMERATOR_WAIT,
        ESTIMATE,
        ESTIMATE_WAIT,
        REFINE,
        REFINE_WAIT,
        QUOTIENT,
        QUOTIENT_WAIT,
        SHIFT,
        ROTATE,
        FILTER_READ,
        FILTER_DIFFERENCE,
        FILTER_PRODUCT,
        FILTER_WAIT,
        FILTER_APPLY,
        ADVANCE,
        DONE
    } state_t;

    state_t state;
    logic   gated_clk;
    logic   start;

    logic [15:0] lambda_value;
    logic [8:0]  fraction_plus_one;
    logic [15:0] max_step_value;

    logic [7:0] word_count;
    logic [7:0] next_word_count;
    logic [4:0] step;
    logic [1:0] channel;
    logic [1:0] camera;
    logic [2:0] sweep;
    logic [4:0] shift_count;

    logic [3*MEAN_WIDTH-1:0] word_a;
    logic [3*MEAN_WIDTH-1:0] word_b;
    logic [3*MEAN_WIDTH-1:0] previous_b;
    logic [MEAN_WIDTH-1:0]   mean_a;
    logic [MEAN_WIDTH-1:0]   mean_b;
    logic [MEAN_WIDTH-1:0]   mean_previous_b;
    logic                    first_cell;
    logic                    capture_word;
    logic                    start_flush;

    logic [SUM_WIDTH-1:0] ring [RING_DEPTH];
    logic [SUM_WIDTH-1:0] ring_sum;
    logic [SUM_WIDTH-1:0] ring_tail;
    logic                 ring_rotate;
    logic                 land_in_place;

    logic [GAIN_WIDTH-1:0] gain [4];
    logic [GAIN_WIDTH-1:0] gain_in;
    logic [GAIN_WIDTH-1:0] clamped_gain;
    logic                  gain_init;
    logic                  gain_rotate;

    logic [DENOMINATOR_WIDTH-1:0] denominator;
    logic [DENOMINATOR_WIDTH-1:0] normalized;
    logic                         normalizing;
    logic [15:0]                  table_value;
    logic [15:0]                  estimate;
    logic [32:0]                  error;
    logic [20:0]                  refined;
    logic [NUMERATOR_WIDTH-1:0]   numerator;

    logic [ACCUMULATOR_WIDTH-1:0] accumulator;
    logic [ACCUMULATOR_WIDTH-1:0] accumulator_base;
    logic [ACCUMULATOR_WIDTH-1:0] addend;

    logic [3:0]              gain_index;
    logic [3*GAIN_WIDTH-1:0] camera_gains;
    logic [GAIN_WIDTH-1:0]   current_gain;
    logic [GAIN_WIDTH-1:0]   difference;
    logic                    negative;
    logic [GAIN_WIDTH-1:0]   scaled_step;
    logic [GAIN_WIDTH-1:0]   filter_step;

    logic        issue;
    logic [15:0] issue_a;
    logic [15:0] issue_b;
    logic        issue_ring;
    logic        issue_in_place;
    logic        issue_first;
    logic [1:0]  issue_shift;
    logic        product_valid;
    logic [31:0] product;
    logic [4:0]  product_tag;
    logic        multiplier_busy;
    logic        land_ring;
    logic        land_accumulator;

    // Unit clock gate
    svh_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (busy | rst | solve_start),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    assign start = solve_start & ~busy;

    // Sequence control
    assign next_word_count = word_count + 8'd1;

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            state <= IDLE;
            busy <= 1'b0;
            solve_done <= 1'b0;
            solver_read_valid <= 1'b0;
            solver_read_index <= 8'd0;
            word_count <= 8'd0;
            step <= 5'd0;
            channel <= 2'd0;
            camera <= 2'd0;
            sweep <= 3'd0;
            shift_count <= 5'd0;
        end else begin
            solver_read_valid <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        busy <= 1'b1;
                        word_count <= 8'd0;
                        solver_read_valid <= 1'b1;
                        solver_read_index <= 8'd0;
                        state <= WAIT_WORD;
                    end
                end

                WAIT_WORD: begin
                    if (solver_word_valid) begin
                        step <= 5'd0;
                        channel <= 2'd0;
                        state <= PRODUCTS;
                    end
                end

                PRODUCTS: begin
                    if (step == 5'd2) begin
                        step <= 5'd0;
                        channel <= channel + 2'd1;
                        if (channel == 2'd2) begin
                            channel <= 2'd0;
                            word_count <= next_word_count;
                            if (word_count == 8'd255) begin
                                state <= FLUSH;
                            end else begin
                                solver_read_valid <= 1'b1;
                                solver_read_index <= {next_word_count[1:0], next_word_count[7:2]};
                                state <= WAIT_WORD;
                            end
                        end
                    end else begin
                        step <= step + 5'd1;
                    end
                end

                FLUSH: begin
                    if (step == 5'd2) begin
                        step <= 5'd0;
                        channel <= channel + 2'd1;
                        if (channel == 2'd2) begin
                            channel <= 2'd0;
                            state <= DRAIN;
                        end
                    end else begin
                        step <= step + 5'd1;
                    end
                end

                DRAIN: begin
                    if (!multiplier_busy) begin
                        step <= 5'd0;
                        state <= ALIGN;
                    end
                end

                ALIGN: begin
                    if (step == 5'd17) begin
                        step <= 5'd0;
                        camera <= 2'd0;
                        sweep <= 3'd0;
                        state <= NUMERATOR;
                    end else begin
                        step <= step + 5'd1;
                    end
                end

                NUMERATOR: begin
                    if (step == 5'd0) begin
                        shift_count <= SHIFT_LIMIT;
                    end else if (!normalized[31]) begin
                        shift_count <= shift_count - 5'd1;
                    end
                    if (step == 5'd4) begin
                        step <= 5'd0;
                        state <= NUMERATOR_WAIT;
                    end else begin
                        step <= step + 5'd1;
                    end
                end

                NUMERATOR_WAIT: begin
                    if (!normalized[31]) begin
                        shift_count <= shift_count - 5'd1;
                    end else if (!multiplier_busy) begin
                        state <= ESTIMATE;
                    end
                end

                ESTIMATE: begin
                    if (step == 5'd1) begin
                        step <= 5'd0;
                        state <= ESTIMATE_WAIT;
                    end else begin
                        step <= step + 5'd1;
                    end
                end

                ESTIMATE_WAIT: begin
                    if (!multiplier_busy) begin
                        state <= REFINE;
                    end
                end

                REFINE: begin
                    if (step == 5'd2) begin
                        step <= 5'd0;
                        state <= REFINE_WAIT;
                    end else begin
                        step <= step + 5'd1;
                    end
                end

                REFINE_WAIT: begin
                    if (!multiplier_busy) begin
                        state <= QUOTIENT;
                    end
                end

                QUOTIENT: begin
                    if (step == 5'd5) begin
                        step <= 5'd0;
                        state <= QUOTIENT_WAIT;
                    end else begin
                        step <= step + 5'd1;
                    end
                end

                QUOTIENT_WAIT: begin
                    if (!multiplier_busy) begin
                        state <= SHIFT;
                    end
                end

                SHIFT: begin
                    if (shift_count != 5'd0) begin
                        shift_count <= shift_count - 5'd1;
                    end else begin
                        step <= 5'd0;
                        state <= ROTATE;
                    end
                end

                ROTATE: begin
                    if (step == 5'd5) begin
                        step <= 5'd0;
                        camera <= camera + 2'd1;
                        if (camera == 2'd3) begin
                            sweep <= sweep + 3'd1;
                        end
                        if (camera == 2'd3 && sweep == 3'd7) begin
                            state <= FILTER_READ;
                        end else begin
                            state <= NUMERATOR;
                        end
                    end else begin
                        step <= step + 5'd1;
                    end
                end

                FILTER_READ: begin
                    state <= FILTER_DIFFERENCE;
                end

                FILTER_DIFFERENCE: begin
                    state <= FILTER_PRODUCT;
                end

                FILTER_PRODUCT: begin
                    state <= FILTER_WAIT;
                end

                FILTER_WAIT: begin
                    if (!multiplier_busy) begin
                        state <= FILTER_APPLY;
                    end
                end

                FILTER_APPLY: begin
                    camera <= camera + 2'd1;
                    if (camera != 2'd3) begin
                        state <= FILTER_READ;
                    end else if (channel == 2'd2) begin
                        solve_done <= 1'b1;
                        state <= DONE;
                    end else begin
                        step <= 5'd0;
                        channel <= channel + 2'd1;
                        state <= ADVANCE;
                    end
                end

                ADVANCE: begin
                    if (step == 5'd1) begin
                        step <= 5'd0;
                        state <= NUMERATOR;
                    end else begin
                        step <= step + 5'd1;
                    end
                end

                DONE: begin
                    solve_done <= 1'b0;
                    busy <= 1'b0;
                    state <= IDLE;
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Sample the settings
    always_ff @(posedge gated_clk) begin
        if (start) begin
            lambda_value <= lambda;
            fraction_plus_one <= {1'b0, fraction} + 9'd1;
            max_step_value <= max_step;
        end
    end

    // Capture the means of one word
    assign capture_word = (state == WAIT_WORD) && solver_word_valid;
    assign start_flush = (state == PRODUCTS) && (step == 5'd2) && (channel == 2'd2) && (word_count == 8'd255);

    always_ff @(posedge gated_clk) begin
        if (capture_word) begin
            for (int index = 0; index < 3; index++) begin
                word_a[index*MEAN_WIDTH +: MEAN_WIDTH] <= solver_word[index*20+8 +: MEAN_WIDTH];
                word_b[index*MEAN_WIDTH +: MEAN_WIDTH] <= solver_word[60+index*20+8 +: MEAN_WIDTH];
            end
            first_cell <= (word_count[7:2] == 6'd0);
        end
        if (capture_word || start_flush) begin
            previous_b <= word_b;
        end
    end

    // Select the means of one channel
    always_comb begin
        case (channel)
            2'd0: begin
                mean_a = word_a[11:0];
                mean_b = word_b[11:0];
                mean_previous_b = previous_b[11:0];
            end
            2'd1: begin
                mean_a = word_a[23:12];
                mean_b = word_b[23:12];
                mean_previous_b = previous_b[23:12];
            end
            default: begin
                mean_a = word_a[35:24];
                mean_b = word_b[35:24];
                mean_previous_b = previous_b[35:24];
            end
        endcase
    end

    // Select the multiplier operands
    // Each channel of a word issues a a (added in place), then b b of the previous word, then a b. The
    // previous word lies on the seam before, so its b b belongs to this seam's den sum. The first word
    // has no previous word, and a flush after the last word adds the last b b.
    always_comb begin
        issue = 1'b0;
        issue_a = 16'd0;
        issue_b = 16'd0;
        issue_ring = 1'b0;
        issue_in_place = 1'b0;
        issue_first = 1'b0;
        issue_shift = 2'd0;
        case (state)
            PRODUCTS,
            FLUSH: begin
                issue = 1'b1;
                issue_ring = 1'b1;
                case (step)
                    5'd0: begin
                        issue_a = (state == FLUSH) ? 16'd0 : {4'd0, mean_a};
                        issue_b = issue_a;
                        issue_in_place = 1'b1;
                        issue_first = first_cell;
                    end
                    5'd1: begin
                        issue_a = (state == PRODUCTS && word_count == 8'd0) ? 16'd0 : {4'd0, mean_previous_b};
                        issue_b = issue_a;
                    end
                    default: begin
                        issue_a = (state == FLUSH) ? 16'd0 : {4'd0, mean_a};
                        issue_b = {4'd0, mean_b};
                        issue_first = first_cell;
                    end
                endcase
            end

            NUMERATOR: begin
                issue = 1'b1;
                case (step)
                    5'd0: begin
                        issue_a = ring[1][15:0];
                        issue_b = gain[1];
                        issue_first = 1'b1;
                    end
                    5'd1: begin
                        issue_a = {2'd0, ring[1][29:16]};
                        issue_b = gain[1];
                        issue_shift = 2'd1;
                    end
                    5'd2: begin
                        issue_a = ring[19][15:0];
                        issue_b = gain[3];
                    end
                    5'd3: begin
                        issue_a = {2'd0, ring[19][29:16]};
                        issue_b = gain[3];
                        issue_shift = 2'd1;
                    end
                    default: begin
                        issue_a = lambda_value;
                        issue_b = 16'd1024;
                        issue_shift = 2'd1;
                    end
                endcase
            end

            ESTIMATE: begin
                issue = 1'b1;
                issue_b = estimate;
                if (step == 5'd0) begin
                    issue_a = normalized[30:15];
                    issue_first = 1'b1;
                end else begin
                    issue_a = 16'd1;
                    issue_shift = 2'd1;
                end
            end

            REFINE: begin
                issue = 1'b1;
                issue_b = estimate;
                case (step)
                    5'd0: begin
                        issue_a = error[15:0];
                        issue_first = 1'b1;
                    end
                    5'd1: begin
                        issue_a = error[31:16];
                        issue_shift = 2'd1;
                    end
                    default: begin
                        issue_a = {15'd0, error[32]};
                        issue_shift = 2'd2;
                    end
                endcase
            end

            QUOTIENT: begin
                issue = 1'b1;
                case (step)
                    5'd0: begin
                        issue_a = numerator[15:0];
                        issue_b = refined[15:0];
                        issue_first = 1'b1;
                    end
                    5'd1: begin
                        issue_a = numerator[31:16];
                        issue_b = refined[15:0];
                        issue_shift = 2'd1;
                    end
                    5'd2: begin
                        issue_a = numerator[47:32];
                        issue_b = refined[15:0];
                        issue_shift = 2'd2;
                    end
                    5'd3: begin
                        issue_a = numerator[15:0];
                        issue_b = {11'd0, refined[20:16]};
                        issue_shift = 2'd1;
                    end
                    5'd4: begin
                        issue_a = numerator[31:16];
                        issue_b = {11'd0, refined[20:16]};
                        issue_shift = 2'd2;
                    end
                    default: begin
                        issue_a = numerator[47:32];
                        issue_b = {11'd0, refined[20:16]};
                        issue_shift = 2'd3;
                    end
                endcase
            end

            FILTER_PRODUCT: begin
                issue = 1'b1;
                issue_a = difference;
                issue_b = {7'd0, fraction_plus_one};
                issue_first = 1'b1;
            end

            default: begin
                issue = 1'b0;
            end
        endcase
    end

    // Shared multiplier
    svh_solver_multiplier #(
        .TAG_WIDTH (5)
    ) u_multiplier (
        .clk         (gated_clk),
        .rst         (rst),
        .in_valid    (issue),
        .in_a        (issue_a),
        .in_b        (issue_b),
        .in_tag      ({issue_ring, issue_in_place, issue_first, issue_shift}),
        .out_valid   (product_valid),
        .out_product (product),
        .out_tag     (product_tag),
        .busy        (multiplier_busy)
    );

    assign land_ring = product_valid & product_tag[4];
    assign land_in_place = land_ring & product_tag[3];
    assign land_accumulator = product_valid & ~product_tag[4];

    // Seam sums ring
    // Entry 6 s + 2 c holds Saa of seam s plus Sbb of seam s - 1 (the den sum of camera s) for channel c,
    // and entry 6 s + 2 c + 1 holds Sab of seam s. Words are read with the seam in the low index bits, so
    // the products of consecutive words find their entries at the head in turn.
    assign ring_sum = (product_tag[2] ? '0 : ring[0]) + SUM_WIDTH'(product[23:0]);
    assign ring_tail = land_ring ? ring_sum : ring[0];
    assign ring_rotate = (land_ring & ~land_in_place) | (state == ALIGN) | (state == ROTATE) | (state == ADVANCE);

    always_ff @(posedge gated_clk) begin
        if (land_in_place) begin
            ring[0] <= ring_sum;
        end else if (ring_rotate) begin
            for (int index = 0; index < RING_DEPTH - 1; index++) begin
                ring[index] <= ring[index+1];
            end
            ring[RING_DEPTH-1] <= ring_tail;
        end
    end

    // Accumulate shifted products
    always_comb begin
        case (product_tag[1:0])
            2'd0: addend = {37'd0, product};
            2'd1: addend = {21'd0, product, 16'd0};
            2'd2: addend = {5'd0, product, 32'd0};
            default: addend = {product[20:0], 48'd0};
        endcase
    end

    assign accumulator_base = product_tag[2] ? '0 : accumulator;

    always_ff @(posedge gated_clk) begin
        if (land_accumulator) begin
            accumulator <= accumulator_base + addend;
        end else if (state == SHIFT && shift_count != 5'd0) begin
            accumulator <= accumulator >> 1;
        end
    end

    // Normalize the denominator
    // den is at least L = 4096, so k is at least 12. shift_count starts at 19 and ends at k - 12, the
    // shift that is left after the quotient drops its low 32 bits.
    assign denominator = {1'd0, ring[0]} + {4'd0, lambda_value, 12'd0};
    assign normalizing = (state == NUMERATOR && step != 5'd0) || state == NUMERATOR_WAIT;

    always_ff @(posedge gated_clk) begin
        if (state == NUMERATOR && step == 5'd0) begin
            normalized <= denominator;
        end else if (normalizing && !normalized[31]) begin
            normalized <= normalized << 1;
        end
    end

    // Reciprocal estimate and Newton step
    svh_reciprocal u_reciprocal (
        .index      (normalized[30:23]),
        .reciprocal (table_value)
    );

    always_ff @(posedge gated_clk) begin
        if (state == NUMERATOR_WAIT && normalized[31] && !multiplier_busy) begin
            numerator <= accumulator[NUMERATOR_WIDTH-1:0];
            estimate <= table_value;
        end
        if (state == ESTIMATE_WAIT && !multiplier_busy) begin
            error <= ~accumulator[32:0] + 33'd1;
        end
        if (state == REFINE_WAIT && !multiplier_busy) begin
            refined <= accumulator[48:28];
        end
    end

    // Camera gains of the current channel
    assign clamped_gain = (accumulator[68:48] != 21'd0) ? 16'hFFFF : accumulator[47:32];
    assign gain_init = (state == ALIGN && step == 5'd17) || (state == ADVANCE && step == 5'd1);
    assign gain_rotate = (state == SHIFT && shift_count == 5'd0) || state == FILTER_APPLY;
    assign gain_in = (state == SHIFT) ? clamped_gain : gain[0];

    always_ff @(posedge gated_clk) begin
        if (gain_init) begin
            for (int index = 0; index < 4; index++) begin
                gain[index] <= GAIN_ONE;
            end
        end else if (gain_rotate) begin
            gain[0] <= gain[1];
            gain[1] <= gain[2];
            gain[2] <= gain[3];
            gain[3] <= gain_in;
        end
    end

    // Temporal filter
    assign gain_index = 4'd3 * {2'd0, camera} + {2'd0, channel};
    assign camera_gains = applied_gains[camera*3*GAIN_WIDTH +: 3*GAIN_WIDTH];
    assign scaled_step = accumulator[23:8];

    always_ff @(posedge gated_clk) begin
        if (state == FILTER_READ) begin
            case (channel)
                2'd0: current_gain <= camera_gains[15:0];
                2'd1: current_gain <= camera_gains[31:16];
                default: current_gain <= camera_gains[47:32];
            endcase
        end
        if (state == FILTER_DIFFERENCE) begin
            negative <= (gain[0] < current_gain);
            if (gain[0] < current_gain) begin
                difference <= current_gain - gain[0];
            end else begin
                difference <= gain[0] - current_gain;
            end
        end
        if (state == FILTER_WAIT && !multiplier_busy) begin
            filter_step <= (scaled_step < max_step_value) ? scaled_step : max_step_value;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            for (int index = 0; index < 12; index++) begin
                applied_gains[index*GAIN_WIDTH +: GAIN_WIDTH] <= GAIN_ONE;
            end
        end else if (state == FILTER_APPLY) begin
            for (int index = 0; index < 12; index++) begin
                if (gain_index == 4'(index)) begin
                    if (negative)
                        applied_gains[index*GAIN_WIDTH +: GAIN_WIDTH] <= current_gain - filter_step;
                    else
                        applied_gains[index*GAIN_WIDTH +: GAIN_WIDTH] <= current_gain + filter_step;
                end
            end
        end
    end

endmodule
