// Kurtatsch-SVH photometric harmonizer

module svh_top #(
    parameter int LANES = 2,
    parameter int NODE_ID = 1
) (
    input  logic         core_clk,
    input  logic         core_rst_n,

    input  logic [127:0] cmd_tdata,
    input  logic         cmd_tvalid,
    input  logic         cmd_tlast,
    output logic         cmd_tready,

    input  logic [255:0] fill_tdata,
    input  logic         fill_tvalid,
    input  logic         fill_tlast,
    output logic         fill_tready,

    output logic [63:0]  out_tdata,
    output logic [7:0]   out_tkeep,
    output logic         out_tvalid,
    input  logic         out_tready,

    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic         ring_in_valid,
    input  logic [31:0]  ring_in_data,
    output logic         ring_out_valid,
    output logic [31:0]  ring_out_data,

    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    // Chains are stitched after placement
    assign scan_out = '0;

    // Resets
    logic core_port_rst;
    logic core_rst;
    logic ring_port_rst;
    logic ring_rst;

    svh_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_pin (core_rst_n),
        .scan_mode (scan_mode),
        .port_rst  (core_port_rst),
        .logic_rst (core_rst)
    );

    svh_reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_n_pin (ring_rst_n),
        .scan_mode (scan_mode),
        .port_rst  (ring_port_rst),
        .logic_rst (ring_rst)
    );

    // Register outputs
    logic         manual;
    logic [1:0]   lane_enable;
    logic [191:0] manual_gains;
    logic [15:0]  lambda;
    logic [7:0]   fraction;
    logic [15:0]  max_step;
    logic         inject_parity;
    logic         inject_single;
    logic         inject_double;
    logic         inject_parity_done;
    logic         inject_single_done;
    logic         inject_double_done;

    // Statistics and solver
    logic [2*LANES-1:0] frame_allow;
    logic [LANES-1:0]   new_frame;
    logic               memories_cleared;
    logic [3:0]         memory_state;
    logic               solve_start;
    logic               solve_done;
    logic               solver_read_valid;
    logic [7:0]         solver_read_index;
    logic               solver_word_valid;
    logic [119:0]       solver_word;
    logic [191:0]       applied_gains;
    logic [191:0]       lane_gains;
    logic               solver_busy;
    logic               corrected;
    logic               uncorrected;

    assign lane_gains = manual ? manual_gains : applied_gains;

    // Commands
    logic [LANES-1:0]   start;
    logic [62:0]        header;
    logic [303:0]       corners;
    logic               framing_error;

    // Fill
    logic [LANES-1:0]   fill_write;
    logic               fill_slot;
    logic [6:0]         fill_address;
    logic [255:0]       fill_data;
    logic               fill_last;
    logic [5:0]         fill_packet;

    // Lane outputs
    logic [LANES-1:0]     lane_ready;
    logic [6*LANES-1:0]   completed_0;
    logic [6*LANES-1:0]   completed_1;
    logic [2*LANES-1:0]   slot_reads_busy;
    logic [LANES-1:0]     head_valid;
    logic [32*LANES-1:0]  head_word;
    logic [LANES-1:0]     head_take;
    logic [2*LANES-1:0]   busy_parity;
    logic [LANES-1:0]     stat_valid;
    logic [LANES-1:0]     stat_parity;
    logic [8*LANES-1:0]   stat_cell;
    logic [LANES-1:0]     stat_swap;
    logic [108*LANES-1:0] stat_sums;
    logic [LANES-1:0]     parity_error;

    svh_cmd_in #(
        .LANES (LANES)
    ) u_cmd_in (
        .clk              (core_clk),
        .rst              (core_rst),
        .port_rst         (core_port_rst),
        .cmd_tdata        (cmd_tdata),
        .cmd_tvalid       (cmd_tvalid),
        .cmd_tlast        (cmd_tlast),
        .cmd_tready       (cmd_tready),
        .lane_enable      (lane_enable),
        .lane_ready       (lane_ready),
        .lane_completed_0 (completed_0),
        .lane_completed_1 (completed_1),
        .frame_allow      (frame_allow),
        .memories_cleared (memories_cleared),
        .start            (start),
        .header           (header),
        .corners          (corners),
        .framing_error    (framing_error)
    );

    svh_fill_in #(
        .LANES (LANES)
    ) u_fill_in (
        .clk                (core_clk),
        .rst                (core_rst),
        .port_rst           (core_port_rst),
        .fill_tdata         (fill_tdata),
        .fill_tvalid        (fill_tvalid),
        .fill_tlast         (fill_tlast),
        .fill_tready        (fill_tready),
        .slot_reads_busy    (slot_reads_busy),
        .memories_cleared   (memories_cleared),
        .inject_parity      (inject_parity),
        .inject_parity_done (inject_parity_done),
        .fill_write         (fill_write),
        .fill_slot          (fill_slot),
        .fill_address       (fill_address),
        .fill_data          (fill_data),
        .fill_last          (fill_last),
        .fill_packet        (fill_packet)
    );

    for (genvar lane_index = 0; lane_index < LANES; lane_index++) begin : g_lane
        svh_lane #(
            .LANE (lane_index)
        ) u_lane (
            .clk             (core_clk),
            .rst             (core_rst),
            .scan_en         (scan_en),
            .start           (start[lane_index]),
            .header          (header),
            .corners         (corners),
            .new_frame       (new_frame[lane_index]),
            .gains           (lane_gains),
            .fill_write      (fill_write[lane_index]),
            .fill_slot       (fill_slot),
            .fill_address    (fill_address),
            .fill_data       (fill_data),
            .fill_last       (fill_last),
            .fill_packet     (fill_packet),
            .lane_ready      (lane_ready[lane_index]),
            .completed_0     (completed_0[6*lane_index +: 6]),
            .completed_1     (completed_1[6*lane_index +: 6]),
            .slot_reads_busy (slot_reads_busy[2*lane_index +: 2]),
            .head_valid      (head_valid[lane_index]),
            .head_word       (head_word[32*lane_index +: 32]),
            .head_take       (head_take[lane_index]),
            .busy_parity     (busy_parity[2*lane_index +: 2]),
            .stat_valid      (stat_valid[lane_index]),
            .stat_parity     (stat_parity[lane_index]),
            .stat_cell       (stat_cell[8*lane_index +: 8]),
            .stat_swap       (stat_swap[lane_index]),
            .stat_sums       (stat_sums[108*lane_index +: 108]),
            .parity_error    (parity_error[lane_index])
        );
    end

    svh_out_merge #(
        .LANES (LANES)
    ) u_out_merge (
        .clk        (core_clk),
        .port_rst   (core_port_rst),
        .head_valid (head_valid),
        .head_word  (head_word),
        .head_take  (head_take),
        .out_tdata  (out_tdata),
        .out_tkeep  (out_tkeep),
        .out_tvalid (out_tvalid),
        .out_tready (out_tready)
    );

    svh_stats #(
        .LANES (LANES)
    ) u_stats (
        .clk                (core_clk),
        .rst                (core_rst),
        .scan_en            (scan_en),
        .stat_valid         (stat_valid),
        .stat_parity        (stat_parity),
        .stat_cell          (stat_cell),
        .stat_swap          (stat_swap),
        .stat_sums          (stat_sums),
        .busy_parity        (busy_parity),
        .accept             (start),
        .accept_parity      (header[16]),
        .lane_enable        (lane_enable),
        .frame_allow        (frame_allow),
        .new_frame          (new_frame),
        .memories_cleared   (memories_cleared),
        .memory_state       (memory_state),
        .solve_start        (solve_start),
        .solve_done         (solve_done),
        .solver_read_valid  (solver_read_valid),
        .solver_read_index  (solver_read_index),
        .solver_word_valid  (solver_word_valid),
        .solver_word        (solver_word),
        .inject_single      (inject_single),
        .inject_double      (inject_double),
        .inject_single_done (inject_single_done),
        .inject_double_done (inject_double_done),
        .corrected          (corrected),
        .uncorrected        (uncorrected)
    );

    svh_gain_solver u_solver (
        .clk               (core_clk),
        .rst               (core_rst),
        .scan_en           (scan_en),
        .solve_start       (solve_start),
        .solver_word_valid (solver_word_valid),
        .solver_word       (solver_word),
        .lambda            (lambda),
        .fraction          (fraction),
        .max_step          (max_step),
        .solver_read_valid (solver_read_valid),
        .solver_read_index (solver_read_index),
        .solve_done        (solve_done),
        .applied_gains     (applied_gains),
        .busy              (solver_busy)
    );

    // Register access between the ring and the core
    logic [2:0]  req;
    logic [2:0]  req_write;
    logic [23:0] req_address;
    logic [95:0] req_data;
    logic [2:0]  ack;
    logic [95:0] ack_data;

    svh_regs #(
        .LANES (LANES)
    ) u_regs (
        .clk                (core_clk),
        .rst                (core_rst),
        .req                (req),
        .req_write          (req_write),
        .req_address        (req_address),
        .req_data           (req_data),
        .ack                (ack),
        .ack_data           (ack_data),
        .manual             (manual),
        .lane_enable        (lane_enable),
        .manual_gains       (manual_gains),
        .lambda             (lambda),
        .fraction           (fraction),
        .max_step           (max_step),
        .inject_parity      (inject_parity),
        .inject_single      (inject_single),
        .inject_double      (inject_double),
        .inject_parity_done (inject_parity_done),
        .inject_single_done (inject_single_done),
        .inject_double_done (inject_double_done),
        .solver_busy        (solver_busy),
        .solve_done         (solve_done),
        .memory_state       (memory_state),
        .memories_cleared   (memories_cleared),
        .applied_gains      (applied_gains),
        .parity_error       (parity_error),
        .corrected          (corrected),
        .uncorrected        (uncorrected),
        .framing_error      (framing_error)
    );

    svh_ring_node #(
        .NODE_ID (NODE_ID)
    ) u_ring (
        .ring_clk       (ring_clk),
        .rst            (ring_rst),
        .port_rst       (ring_port_rst),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .req            (req),
        .req_write      (req_write),
        .req_address    (req_address),
        .req_data       (req_data),
        .ack            (ack),
        .ack_data       (ack_data)
    );

endmodule
