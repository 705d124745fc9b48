// Compositing lane

module svh_lane #(
    parameter int LANE = 0
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         start,
    input  logic [62:0]  header,
    input  logic [303:0] corners,
    input  logic         new_frame,
    input  logic [191:0] gains,
    input  logic         fill_write,
    input  logic         fill_slot,
    input  logic [6:0]   fill_address,
    input  logic [255:0] fill_data,
    input  logic         fill_last,
    input  logic [5:0]   fill_packet,
    output logic         lane_ready,
    output logic [5:0]   completed_0,
    output logic [5:0]   completed_1,
    output logic [1:0]   slot_reads_busy,
    output logic         head_valid,
    output logic [31:0]  head_word,
    input  logic         head_take,
    output logic [1:0]   busy_parity,
    output logic         stat_valid,
    output logic         stat_parity,
    output logic [7:0]   stat_cell,
    output logic         stat_swap,
    output logic [107:0] stat_sums,
    output logic         parity_error
);

    localparam int CAMERAS = 2;
    localparam int AXES = 2;
    localparam int CORNER_WIDTH = 19;
    localparam int CORNER_PAIR_WIDTH = 2 * CORNER_WIDTH;
    localparam int DIFFERENCE_WIDTH = CORNER_WIDTH + 1;
    localparam int POSITION_WIDTH = CORNER_WIDTH + 8;
    localparam int WEIGHT_WIDTH = 17;
    localparam int FRACTION_WIDTH = 12;
    localparam int GAINS_WIDTH = 48;
    localparam int QUEUE_DEPTH = 32;
    localparam int QUEUE_INDEX_WIDTH = 5;
    localparam int COUNT_WIDTH = QUEUE_INDEX_WIDTH + 1;
    localparam int STORE_DEPTH = QUEUE_DEPTH - 1;
    localparam logic [QUEUE_INDEX_WIDTH-1:0] STORE_LAST = QUEUE_INDEX_WIDTH'(STORE_DEPTH - 1);
    localparam int SAMPLE_WIDTH = 10;
    localparam int SUM_WIDTH = 18;

    logic pipeline_clk;
    logic pipeline_busy;

    logic [1:0] camera_a;
    logic [1:0] camera_b;
    logic two_camera;
    logic [7:0] seam_cell;
    logic statistics_enable;
    logic frame_parity;
    logic [9:0] start_weight;
    logic signed [WEIGHT_WIDTH-1:0] weight_step_x;
    logic signed [WEIGHT_WIDTH-1:0] weight_step_y;
    logic [191:0] frame_gains;

    logic [CAMERAS-1:0][AXES-1:0][CORNER_WIDTH-1:0] origin;
    logic [CAMERAS-1:0][AXES-1:0][DIFFERENCE_WIDTH-1:0] top_difference;
    logic [CAMERAS-1:0][AXES-1:0][DIFFERENCE_WIDTH-1:0] left_difference;
    logic [CAMERAS-1:0][AXES-1:0][DIFFERENCE_WIDTH-1:0] right_difference;
    logic [CAMERAS-1:0][AXES-1:0][POSITION_WIDTH-1:0] position;

    logic row_setup;
    logic issue_active;
    logic [7:0] pixel_count;
    logic row_end;
    logic last_pixel;
    logic advance;
    logic room;
    logic [COUNT_WIDTH-1:0] reserved;
    logic [COUNT_WIDTH-1:0] reserved_next;
    logic take;
    logic take_delayed;

    logic signed [WEIGHT_WIDTH-1:0] weight;
    logic signed [WEIGHT_WIDTH-1:0] weight_row;
    logic signed [WEIGHT_WIDTH-1:0] weight_next_row;
    logic [9:0] weight_clamped;

    logic valid_4;
    logic valid_5;
    logic valid_6;
    logic first_4;
    logic first_5;
    logic last_4;
    logic last_5;
    logic last_6;
    logic [FRACTION_WIDTH-1:0] fraction_a_4;
    logic [FRACTION_WIDTH-1:0] fraction_b_4;
    logic [FRACTION_WIDTH-1:0] fraction_a_5;
    logic [FRACTION_WIDTH-1:0] fraction_b_5;
    logic [FRACTION_WIDTH-1:0] fraction_a_6;
    logic [FRACTION_WIDTH-1:0] fraction_b_6;
    logic [9:0] weight_4;
    logic [9:0] weight_5;
    logic [9:0] weight_6;
    logic two_camera_6;
    logic [GAINS_WIDTH-1:0] gains_a_6;
    logic [GAINS_WIDTH-1:0] gains_b_6;
    logic [CAMERAS-1:0] read_request;
    logic [CAMERAS-1:0][127:0] taps;

    logic out_valid;
    logic [31:0] out_word;
    logic sample_valid;
    logic sample_last;
    logic [29:0] samples_a;
    logic [29:0] samples_b;

    logic entry_valid;
    logic [31:0] entry_word;
    logic [31:0] store_words [STORE_DEPTH];
    logic [QUEUE_INDEX_WIDTH-1:0] write_pointer;
    logic [QUEUE_INDEX_WIDTH-1:0] read_pointer;
    logic [QUEUE_INDEX_WIDTH-1:0] read_index;
    logic [QUEUE_INDEX_WIDTH-1:0] stored;
    logic head_load;
    logic store_read;
    logic store_write;
    logic issue_idle_next;

    logic drain_busy;
    logic drain_statistics;
    logic drain_parity;
    logic [7:0] drain_cell;
    logic drain_swap;
    logic sample_done;
    logic accumulate;
    logic accumulate_clear;
    logic [CAMERAS-1:0][2:0][SUM_WIDTH-1:0] sums;

    // Gate the pipeline clock of an idle lane
    // Every pixel in flight holds a queue place, so a zero reservation means the pipeline is empty.
    assign pipeline_busy = row_setup | issue_active | drain_busy | (reserved != '0);

    svh_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (rst | start | pipeline_busy),
        .test_enable (scan_en),
        .gated_clk   (pipeline_clk)
    );

    // Capture the header and the frame gains
    always_ff @(posedge pipeline_clk) begin
        if (start) begin
            camera_a <= header[3:2];
            camera_b <= header[5:4];
            two_camera <= header[6];
            seam_cell <= header[14:7];
            statistics_enable <= header[15];
            frame_parity <= header[16];
            start_weight <= header[38:29];
            weight_step_x <= WEIGHT_WIDTH'(signed'(header[50:39]));
            weight_step_y <= WEIGHT_WIDTH'(signed'(header[62:51]));
        end
    end

    always_ff @(posedge pipeline_clk) begin
        if (start && new_frame) begin
            frame_gains <= gains;
        end
    end

    // Step the source positions of both cameras
    // Positions are in units of 2^-14 pixel. Every visited position lies inside the corners' hull, below 2^27,
    // so the recurrence can wrap modulo 2^27 and stays exact.
    for (genvar camera = 0; camera < CAMERAS; camera++) begin : g_camera
        logic step_enable;

        assign step_enable = (camera == 0) || two_camera;

        for (genvar axis = 0; axis < AXES; axis++) begin : g_axis
            logic [CORNER_WIDTH-1:0] corner_00;
            logic [CORNER_WIDTH-1:0] corner_10;
            logic [CORNER_WIDTH-1:0] corner_01;
            logic [CORNER_WIDTH-1:0] corner_11;
            logic [POSITION_WIDTH-1:0] row_start;
            logic [POSITION_WIDTH-1:0] row_step;
            logic [POSITION_WIDTH-1:0] column_step;
            logic [POSITION_WIDTH-1:0] step_change;
            logic [POSITION_WIDTH-1:0] next_row_start;

            assign corner_00 = corners[(4*camera+0)*CORNER_PAIR_WIDTH + axis*CORNER_WIDTH +: CORNER_WIDTH];
            assign corner_10 = corners[(4*camera+1)*CORNER_PAIR_WIDTH + axis*CORNER_WIDTH +: CORNER_WIDTH];
            assign corner_01 = corners[(4*camera+2)*CORNER_PAIR_WIDTH + axis*CORNER_WIDTH +: CORNER_WIDTH];
            assign corner_11 = corners[(4*camera+3)*CORNER_PAIR_WIDTH + axis*CORNER_WIDTH +: CORNER_WIDTH];

            // Take the corner differences
            always_ff @(posedge pipeline_clk) begin
                if (start) begin
                    origin[camera][axis] <= corner_00;
                    top_difference[camera][axis] <= {1'b0, corner_10} - {1'b0, corner_00};
                    left_difference[camera][axis] <= {1'b0, corner_01} - {1'b0, corner_00};
                    right_difference[camera][axis] <= {1'b0, corner_11} - {1'b0, corner_10};
                end
            end

            // Walk the rows
            // The row step starts at 16 (P10 - P00) and grows by dR - dL per row, and the row start moves by 16 dL.
            assign next_row_start = row_start + column_step;

            always_ff @(posedge pipeline_clk) begin
                if (row_setup) begin
                    position[camera][axis] <= {origin[camera][axis], 8'h00};
                    row_start <= {origin[camera][axis], 8'h00};
                    row_step <= POSITION_WIDTH'(signed'({top_difference[camera][axis], 4'h0}));
                    column_step <= POSITION_WIDTH'(signed'({left_difference[camera][axis], 4'h0}));
                    step_change <= POSITION_WIDTH'(signed'(right_difference[camera][axis]))
                                 - POSITION_WIDTH'(signed'(left_difference[camera][axis]));
                end else if (advance && step_enable) begin
                    if (row_end) begin
                        position[camera][axis] <= next_row_start;
                        row_start <= next_row_start;
                        row_step <= row_step + step_change;
                    end else begin
                        position[camera][axis] <= position[camera][axis] + row_step;
                    end
                end
            end
        end
    end

    // Count the issued pixels
    assign row_end = &pixel_count[3:0];
    assign last_pixel = &pixel_count;
    assign advance = issue_active & room;

    always_ff @(posedge clk) begin
        if (rst) begin
            row_setup <= 1'b0;
            issue_active <= 1'b0;
            pixel_count <= '0;
        end else begin
            row_setup <= start;
            if (row_setup) begin
                issue_active <= 1'b1;
            end else if (advance && last_pixel) begin
                issue_active <= 1'b0;
            end
            if (row_setup) begin
                pixel_count <= '0;
            end else if (advance) begin
                pixel_count <= pixel_count + 8'd1;
            end
        end
    end

    // Reserve a queue place for every issued pixel
    // Places come back one cycle after the head is taken, which keeps the output ready off the issue path.
    assign reserved_next = reserved + COUNT_WIDTH'(advance) - COUNT_WIDTH'(take_delayed);

    always_ff @(posedge clk) begin
        if (rst) begin
            reserved <= '0;
            room <= 1'b0;
            take_delayed <= 1'b0;
        end else begin
            reserved <= reserved_next;
            room <= reserved_next != COUNT_WIDTH'(QUEUE_DEPTH);
            take_delayed <= take;
        end
    end

    // Step the blend weight
    assign weight_next_row = weight_row + weight_step_y;

    always_ff @(posedge pipeline_clk) begin
        if (row_setup) begin
            weight <= WEIGHT_WIDTH'(start_weight);
            weight_row <= WEIGHT_WIDTH'(start_weight);
        end else if (advance && two_camera) begin
            if (row_end) begin
                weight <= weight_next_row;
                weight_row <= weight_next_row;
            end else begin
                weight <= weight + weight_step_x;
            end
        end
    end

    always_comb begin
        if (weight < 0) begin
            weight_clamped = '0;
        end else if (weight > 1023) begin
            weight_clamped = 10'd1023;
        end else begin
            weight_clamped = weight[9:0];
        end
    end

    // Carry the pixel to the tap registers
    always_ff @(posedge pipeline_clk) begin
        if (rst) begin
            valid_4 <= 1'b0;
            valid_5 <= 1'b0;
            valid_6 <= 1'b0;
        end else begin
            valid_4 <= advance;
            valid_5 <= valid_4;
            valid_6 <= valid_5;
        end
    end

    always_ff @(posedge pipeline_clk) begin
        if (advance) begin
            first_4 <= pixel_count == '0;
            last_4 <= last_pixel;
            fraction_a_4 <= {position[0][1][13:8], position[0][0][13:8]};
            fraction_b_4 <= {position[1][1][13:8], position[1][0][13:8]};
            weight_4 <= weight_clamped;
        end
        if (valid_4) begin
            first_5 <= first_4;
            last_5 <= last_4;
            fraction_a_5 <= fraction_a_4;
            fraction_b_5 <= fraction_b_4;
            weight_5 <= weight_4;
        end
        if (valid_5) begin
            last_6 <= last_5;
            fraction_a_6 <= fraction_a_5;
            fraction_b_6 <= fraction_b_5;
            weight_6 <= weight_5;
        end
    end

    // Switch the block's camera gains as its first pixel reaches the datapath
    always_ff @(posedge pipeline_clk) begin
        if (valid_5 && first_5) begin
            two_camera_6 <= two_camera;
            gains_a_6 <= frame_gains[camera_a*GAINS_WIDTH +: GAINS_WIDTH];
            gains_b_6 <= frame_gains[camera_b*GAINS_WIDTH +: GAINS_WIDTH];
        end
    end

    // Read both camera slots
    assign read_request[0] = advance;
    assign read_request[1] = advance & two_camera;

    for (genvar slot = 0; slot < CAMERAS; slot++) begin : g_slot
        svh_tile_slot u_slot (
            .clk          (clk),
            .pipeline_clk (pipeline_clk),
            .rst          (rst),
            .scan_en      (scan_en),
            .read_request (read_request[slot]),
            .read_x       (position[slot][0][18:14]),
            .read_y       (position[slot][1][18:14]),
            .taps         (taps[slot]),
            .fill_write   (fill_write && fill_slot == 1'(slot)),
            .fill_address (fill_address),
            .fill_data    (fill_data)
        );
    end

    // Sample, weight and blend
    svh_pixel_datapath u_datapath (
        .clk          (pipeline_clk),
        .rst          (rst),
        .in_valid     (valid_6),
        .in_last      (last_6),
        .two_camera   (two_camera_6),
        .taps_a       (taps[0]),
        .taps_b       (taps[1]),
        .frac_a       (fraction_a_6),
        .frac_b       (fraction_b_6),
        .weight       (weight_6),
        .gains_a      (gains_a_6),
        .gains_b      (gains_b_6),
        .out_valid    (out_valid),
        .out_word     (out_word),
        .sample_valid (sample_valid),
        .sample_last  (sample_last),
        .samples_a    (samples_a),
        .samples_b    (samples_b)
    );

    // Enter the output queue
    always_ff @(posedge pipeline_clk) begin
        if (rst) begin
            entry_valid <= 1'b0;
        end else begin
            entry_valid <= out_valid;
        end
    end

    always_ff @(posedge pipeline_clk) begin
        if (out_valid) begin
            entry_word <= out_word;
        end
    end

    // Queue behind a head register
    // The head is a register so the merge sees no read multiplexer, and a word that finds the store empty
    // goes straight to the head. A word still queued one cycle after it arrived has missed its fixed passage.
    assign take = head_take & head_valid;
    assign head_load = ~head_valid | take;
    assign store_read = head_load & (stored != '0);
    assign store_write = entry_valid & ~(head_load & (stored == '0));
    assign issue_idle_next = ~start & ~row_setup & ~(issue_active & ~(advance & last_pixel));

    // Clamp the read index to the store
    // The pointers wrap at STORE_LAST, so the clamp never acts; it keeps the read inside the array without a
    // word of its own, which would put the select of the queue head behind the store's read multiplexer.
    assign read_index = (read_pointer > STORE_LAST) ? STORE_LAST : read_pointer;

    always_ff @(posedge pipeline_clk) begin
        if (store_write) begin
            store_words[write_pointer] <= entry_word;
        end
        if (store_read) begin
            head_word <= store_words[read_index];
        end else if (head_load && entry_valid) begin
            head_word <= entry_word;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            write_pointer <= '0;
            read_pointer <= '0;
            stored <= '0;
            head_valid <= 1'b0;
            lane_ready <= 1'b0;
            parity_error <= 1'b0;
        end else begin
            if (store_write) begin
                write_pointer <= write_pointer == STORE_LAST ? '0 : write_pointer + 1'b1;
            end
            if (store_read) begin
                read_pointer <= read_pointer == STORE_LAST ? '0 : read_pointer + 1'b1;
            end
            stored <= stored + QUEUE_INDEX_WIDTH'(store_write) - QUEUE_INDEX_WIDTH'(store_read);
            if (head_load) begin
                head_valid <= (stored != '0) | entry_valid;
            end
            lane_ready <= issue_idle_next & ~(head_valid & ~take) & (stored == '0);
            parity_error <= out_valid & out_word[30];
        end
    end

    // Keep the draining block for its statistics
    always_ff @(posedge clk) begin
        if (rst) begin
            drain_busy <= 1'b0;
            sample_done <= 1'b0;
            stat_valid <= 1'b0;
            accumulate_clear <= 1'b1;
        end else begin
            if (advance && last_pixel) begin
                drain_busy <= 1'b1;
            end else if (sample_done) begin
                drain_busy <= 1'b0;
            end
            sample_done <= sample_valid & sample_last;
            stat_valid <= sample_valid & sample_last & drain_statistics;
            if (sample_valid && sample_last) begin
                accumulate_clear <= 1'b1;
            end else if (accumulate) begin
                accumulate_clear <= 1'b0;
            end
        end
    end

    always_ff @(posedge pipeline_clk) begin
        if (advance && last_pixel) begin
            drain_statistics <= statistics_enable & two_camera;
            drain_parity <= frame_parity;
            drain_cell <= seam_cell;
            drain_swap <= camera_a == 2'(seam_cell[7:6] + 2'd1);
        end
    end

    assign stat_parity = drain_parity;
    assign stat_cell = drain_cell;
    assign stat_swap = drain_swap;

    // Flag the parities with a block in flight
    always_comb begin
        busy_parity = '0;
        if (start) begin
            busy_parity[header[16]] = 1'b1;
        end
        if (row_setup || issue_active) begin
            busy_parity[frame_parity] = 1'b1;
        end
        if (drain_busy) begin
            busy_parity[drain_parity] = 1'b1;
        end
    end

    // Sum the samples of a statistics block
    // Samples of the running or the draining block can arrive, and the first one after a block end restarts
    // the sums.
    assign accumulate = sample_valid
                      & (((row_setup | issue_active) & statistics_enable & two_camera)
                         | (drain_busy & drain_statistics));

    always_ff @(posedge pipeline_clk) begin
        if (accumulate) begin
            for (int channel = 0; channel < 3; channel++) begin
                sums[0][channel] <= (accumulate_clear ? '0 : sums[0][channel])
                                  + SUM_WIDTH'(samples_a[channel*SAMPLE_WIDTH +: SAMPLE_WIDTH]);
                sums[1][channel] <= (accumulate_clear ? '0 : sums[1][channel])
                                  + SUM_WIDTH'(samples_b[channel*SAMPLE_WIDTH +: SAMPLE_WIDTH]);
            end
        end
    end

    assign stat_sums = sums;

    // Signal the reads still to come on each slot
    // The flag falls in the cycle of the last bank read, so a tail beat can at most meet that read, and the
    // read then returns the old word.
    assign slot_reads_busy[0] = start | row_setup | issue_active;
    assign slot_reads_busy[1] = (start & header[6]) | ((row_setup | issue_active) & two_camera);

    // Number the completed fill packets
    always_ff @(posedge clk) begin
        if (rst) begin
            completed_0 <= 6'd63;
            completed_1 <= 6'd63;
        end else if (fill_write && fill_last) begin
            if (fill_slot) begin
                completed_1 <= fill_packet;
            end else begin
                completed_0 <= fill_packet;
            end
        end
    end

endmodule
