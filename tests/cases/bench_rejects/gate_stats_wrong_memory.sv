// Statistics memories and frame control, with updates tagged for the other memory

module svh_stats #(
    parameter int LANES = 2
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  scan_en,

    input  logic [LANES-1:0]      stat_valid,
    input  logic [LANES-1:0]      stat_parity,
    input  logic [8*LANES-1:0]    stat_cell,
    input  logic [LANES-1:0]      stat_swap,
    input  logic [108*LANES-1:0]  stat_sums,
    input  logic [2*LANES-1:0]    busy_parity,

    input  logic [LANES-1:0]      accept,
    input  logic                  accept_parity,
    input  logic [1:0]            lane_enable,
    output logic [2*LANES-1:0]    frame_allow,
    output logic [LANES-1:0]      new_frame,
    output logic                  memories_cleared,
    output logic [3:0]            memory_state,

    output logic                  solve_start,
    input  logic                  solve_done,
    input  logic                  solver_read_valid,
    input  logic [7:0]            solver_read_index,
    output logic                  solver_word_valid,
    output logic [119:0]          solver_word,

    input  logic                  inject_single,
    input  logic                  inject_double,
    output logic                  inject_single_done,
    output logic                  inject_double_done,
    output logic                  corrected,
    output logic                  uncorrected
);

    localparam int QUEUE_DEPTH = 4;

    localparam logic [1:0] FREE    = 2'd0;
    localparam logic [1:0] OPEN    = 2'd1;
    localparam logic [1:0] CLOSING = 2'd2;
    localparam logic [1:0] SOLVING = 2'd3;

    logic [1:0] state [2];

    assign memory_state = {state[1], state[0]};

    // Frame of each lane
    logic [LANES-1:0] in_frame;
    logic [LANES-1:0] last_parity;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_frame
        for (genvar parity = 0; parity < 2; parity++) begin : g_parity
            logic lane_in_this_frame;
            assign lane_in_this_frame = in_frame[lane] && last_parity[lane] == 1'(parity);
            assign frame_allow[2*lane + parity] = state[parity] == FREE || state[parity] == OPEN
                                                  || (lane_in_this_frame && state[parity] == CLOSING);
        end
        assign new_frame[lane] = !in_frame[lane] || last_parity[lane] != accept_parity;
    end

    // Update queue, with the sums put into the word's camera order on entry
    logic [QUEUE_DEPTH-1:0] entry_valid;
    logic [QUEUE_DEPTH-1:0] entry_parity;
    logic [7:0]             entry_cell [QUEUE_DEPTH];
    logic [107:0]           entry_sums [QUEUE_DEPTH];
    logic [1:0]             write_pointer;
    logic [1:0]             read_pointer;
    logic                   head_valid;
    logic                   head_parity;
    logic [7:0]             head_cell;
    logic [107:0]           head_sums;
    logic                   pop;

    assign head_valid = entry_valid[read_pointer];
    assign head_parity = entry_parity[read_pointer];
    assign head_cell = entry_cell[read_pointer];
    assign head_sums = entry_sums[read_pointer];

    logic [1:0] push_slot [LANES];
    logic [1:0] push_count;

    always_comb begin
        push_count = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            push_slot[lane] = write_pointer + push_count;
            push_count = push_count + {1'b0, stat_valid[lane]};
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            entry_valid <= '0;
            write_pointer <= '0;
            read_pointer <= '0;
        end else begin
            if (pop) begin
                entry_valid[read_pointer] <= 1'b0;
                read_pointer <= read_pointer + 2'd1;
            end
            for (int lane = 0; lane < LANES; lane++)
                if (stat_valid[lane])
                    entry_valid[push_slot[lane]] <= 1'b1;
            write_pointer <= write_pointer + push_count;
        end
    end

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            if (stat_valid[lane]) begin
                entry_parity[push_slot[lane]] <= stat_parity[lane];
                entry_cell[push_slot[lane]] <= stat_cell[8*lane +: 8];
                if (stat_swap[lane])
                    entry_sums[push_slot[lane]] <= {stat_sums[108*lane +: 54], stat_sums[108*lane + 54 +: 54]};
                else
                    entry_sums[push_slot[lane]] <= stat_sums[108*lane +: 108];
            end
        end
    end

    // Updates not yet written, per parity
    logic [1:0] update_pending;

    always_comb begin
        update_pending = '0;
        for (int entry = 0; entry < QUEUE_DEPTH; entry++)
            if (entry_valid[entry])
                update_pending[entry_parity[entry]] = 1'b1;
        for (int lane = 0; lane < LANES; lane++)
            if (stat_valid[lane])
                update_pending[stat_parity[lane]] = 1'b1;
    end

    // Lanes still in each frame, and blocks still in flight
    logic [1:0] frame_active;

    always_comb begin
        frame_active = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            if (lane_enable[lane] && in_frame[lane])
                frame_active[last_parity[lane]] = 1'b1;
            if (busy_parity[2*lane])
                frame_active[0] = 1'b1;
            if (busy_parity[2*lane + 1])
                frame_active[1] = 1'b1;
        end
    end

    // Solve bookkeeping
    logic       solve_parity;
    logic [8:0] solver_reads;
    logic       solve_done_seen;
    logic       solve_cleared;
    logic       clear_active;
    logic       clear_both;
    logic       clear_ram;
    logic [7:0] clear_address;
    logic       clear_finish;
    logic [1:0] solve_ready;
    logic       solving;

    logic       solve_begin;

    assign solving = state[0] == SOLVING || state[1] == SOLVING;

    for (genvar parity = 0; parity < 2; parity++) begin : g_solve_ready
        assign solve_ready[parity] = state[parity] == CLOSING && !solving && !frame_active[parity]
                                     && !update_pending[parity] && accept == '0;
    end

    assign solve_begin = solve_ready[0] || solve_ready[1];

    // Memory states
    always_ff @(posedge clk) begin
        if (rst) begin
            state[0] <= FREE;
            state[1] <= FREE;
            in_frame <= '0;
            last_parity <= '0;
            solve_start <= 1'b0;
            solve_parity <= 1'b0;
        end else begin
            solve_start <= 1'b0;

            for (int lane = 0; lane < LANES; lane++) begin
                if (accept[lane]) begin
                    in_frame[lane] <= 1'b1;
                    last_parity[lane] <= accept_parity;
                    if (in_frame[lane] && last_parity[lane] != accept_parity && state[!accept_parity] == OPEN)
                        state[!accept_parity] <= CLOSING;
                    if (state[accept_parity] == FREE)
                        state[accept_parity] <= OPEN;
                end
            end

            // Start the solve, and drop disabled lanes from the frame being solved
            if (solve_begin) begin
                state[solve_ready[0] ? 0 : 1] <= SOLVING;
                solve_parity <= !solve_ready[0];
                solve_start <= 1'b1;
                for (int lane = 0; lane < LANES; lane++)
                    if (last_parity[lane] == !solve_ready[0])
                        in_frame[lane] <= 1'b0;
            end

            if (solving && solve_done_seen && solve_cleared)
                state[solve_parity] <= FREE;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            solver_reads <= '0;
            solve_done_seen <= 1'b0;
            solve_cleared <= 1'b0;
        end else if (solve_begin) begin
            solver_reads <= '0;
            solve_done_seen <= 1'b0;
            solve_cleared <= 1'b0;
        end else begin
            if (solver_read_valid && !solver_reads[8])
                solver_reads <= solver_reads + 9'd1;
            if (solve_done)
                solve_done_seen <= 1'b1;
            if (clear_finish && memories_cleared)
                solve_cleared <= 1'b1;
        end
    end

    // Clear both memories after reset, and the solved memory once the solver has read it
    logic clear_solved;

    assign clear_finish = clear_active && clear_address == 8'd255 && !clear_both;
    assign clear_solved = solving && !solve_cleared && !clear_active
                          && (solver_reads[8] || solve_done_seen);

    always_ff @(posedge clk) begin
        if (rst) begin
            clear_active <= 1'b1;
            clear_both <= 1'b1;
            clear_ram <= 1'b0;
            clear_address <= '0;
            memories_cleared <= 1'b0;
        end else if (clear_active) begin
            clear_address <= clear_address + 8'd1;
            if (clear_address == 8'd255) begin
                clear_ram <= 1'b1;
                clear_both <= 1'b0;
                clear_active <= clear_both;
                memories_cleared <= memories_cleared || !clear_both;
            end
        end else if (clear_solved) begin
            clear_active <= 1'b1;
            clear_ram <= solve_parity;
            clear_address <= '0;
        end
    end

    // Issue one access per cycle; the solver never waits, so updates take the free cycles
    logic update_busy;
    logic update_issue;
    logic solver_issue;
    logic write_issue;

    assign solver_issue = solver_read_valid;
    assign update_issue = head_valid && !update_busy && !solver_read_valid && memories_cleared;
    assign pop = write_issue;

    always_ff @(posedge clk) begin
        if (rst)
            update_busy <= 1'b0;
        else if (update_issue)
            update_busy <= 1'b1;
        else if (write_issue)
            update_busy <= 1'b0;
    end

    // Memory controls, registered ahead of the macros
    logic [1:0] ram_enable;
    logic [1:0] ram_write;
    logic [1:0] ram_zero;
    logic [7:0] ram_address [2];
    logic [127:0] write_word;
    logic [127:0] read_word [2];

    always_ff @(posedge clk) begin
        if (rst) begin
            ram_enable <= '0;
        end else begin
            for (int ram = 0; ram < 2; ram++) begin
                ram_enable[ram] <= (clear_active && clear_ram == 1'(ram))
                                   || ((write_issue || update_issue) && head_parity == 1'(ram))
                                   || (solver_issue && solve_parity == 1'(ram));
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int ram = 0; ram < 2; ram++) begin
            if (clear_active && clear_ram == 1'(ram)) begin
                ram_write[ram] <= 1'b1;
                ram_zero[ram] <= 1'b1;
                ram_address[ram] <= clear_address;
            end else if ((write_issue || update_issue) && head_parity == 1'(ram)) begin
                ram_write[ram] <= write_issue;
                ram_zero[ram] <= 1'b0;
                ram_address[ram] <= head_cell;
            end else if (solver_issue && solve_parity == 1'(ram)) begin
                ram_write[ram] <= 1'b0;
                ram_zero[ram] <= 1'b0;
                ram_address[ram] <= solver_read_index;
            end
        end
    end

    logic [127:0] write_data_0;
    logic [127:0] write_data_1;

    assign write_data_0 = ram_zero[0] ? 128'd0 : write_word;
    assign write_data_1 = ram_zero[1] ? 128'd0 : write_word;

    svh_stats_ram u_ram_0 (
        .clk          (clk),
        .scan_en      (scan_en),
        .enable       (ram_enable[0]),
        .write_enable (ram_write[0]),
        .address      (ram_address[0]),
        .write_data   (write_data_0),
        .read_data    (read_word[0])
    );

    svh_stats_ram u_ram_1 (
        .clk          (clk),
        .scan_en      (scan_en),
        .enable       (ram_enable[1]),
        .write_enable (ram_write[1]),
        .address      (ram_address[1]),
        .write_data   (write_data_1),
        .read_data    (read_word[1])
    );

    // Access tags through the read, decode and modify steps
    logic issued_valid;
    logic issued_update;
    logic issued_ram;
    logic read_valid;
    logic read_update;
    logic read_ram;
    logic raw_valid;
    logic raw_update;
    logic syndrome_valid;
    logic syndrome_update;
    logic decoded_valid;
    logic decoded_update;
    logic modify_valid;

    assign write_issue = modify_valid;

    always_ff @(posedge clk) begin
        if (rst) begin
            issued_valid <= 1'b0;
            read_valid <= 1'b0;
            raw_valid <= 1'b0;
            syndrome_valid <= 1'b0;
            decoded_valid <= 1'b0;
            modify_valid <= 1'b0;
        end else begin
            issued_valid <= solver_issue || update_issue;
            read_valid <= issued_valid;
            raw_valid <= read_valid;
            syndrome_valid <= raw_valid;
            decoded_valid <= syndrome_valid;
            modify_valid <= decoded_valid && decoded_update;
        end
    end

    always_ff @(posedge clk) begin
        issued_update <= update_issue;
        issued_ram <= update_issue ? !head_parity : solve_parity;
        read_update <= issued_update;
        read_ram <= issued_ram;
        raw_update <= read_update;
        syndrome_update <= raw_update;
        decoded_update <= syndrome_update;
    end

    // Gate the data steps when no access is in flight
    logic unit_enable;
    logic gated_clk;

    assign unit_enable = rst || read_valid || raw_valid || syndrome_valid || decoded_valid || modify_valid;

    svh_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (unit_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    logic [127:0] raw_word;

    always_ff @(posedge gated_clk) begin
        if (read_valid)
            raw_word <= read_word[read_ram];
    end

    // Decode, with the corrected word going to the solver or the update
    logic [119:0] decoded_data;
    logic         decoded_single;
    logic         decoded_double;
    logic         decoder_valid;

    svh_secded_decode u_decode (
        .clk        (gated_clk),
        .rst        (rst),
        .in_valid   (raw_valid),
        .in_word    (raw_word),
        .out_valid  (decoder_valid),
        .out_data   (decoded_data),
        .out_single (decoded_single),
        .out_double (decoded_double)
    );

    assign solver_word_valid = decoder_valid && !decoded_update;
    assign solver_word = decoded_data;

    always_ff @(posedge clk) begin
        if (rst) begin
            corrected <= 1'b0;
            uncorrected <= 1'b0;
        end else begin
            corrected <= decoded_valid && decoded_single;
            uncorrected <= decoded_valid && decoded_double;
        end
    end

    // Add the sums, saturating at 2^20 - 1
    logic [119:0] updated_data;

    always_ff @(posedge gated_clk) begin
        if (decoded_valid && decoded_update) begin
            for (int sum = 0; sum < 6; sum++) begin
                logic [20:0] total;
                total = {1'b0, decoded_data[20*sum +: 20]} + {3'd0, head_sums[18*sum +: 18]};
                updated_data[20*sum +: 20] <= total[20] ? 20'hFFFFF : total[19:0];
            end
        end
    end

    // Encode, and invert data bit 0 (single) or bits 0 and 1 (double) when asked to
    logic [127:0] encoded_word;
    logic         inject_double_now;
    logic         inject_single_now;

    svh_secded_encode u_encode (
        .data (updated_data),
        .word (encoded_word)
    );

    assign inject_double_now = modify_valid && inject_double && !inject_double_done;
    assign inject_single_now = modify_valid && inject_single && !inject_single_done && !inject_double_now;

    always_ff @(posedge gated_clk) begin
        if (modify_valid)
            write_word <= {encoded_word[127:2], encoded_word[1] ^ inject_double_now,
                           encoded_word[0] ^ (inject_double_now || inject_single_now)};
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            inject_single_done <= 1'b0;
            inject_double_done <= 1'b0;
        end else begin
            inject_single_done <= inject_single_now;
            inject_double_done <= inject_double_now;
        end
    end

endmodule
