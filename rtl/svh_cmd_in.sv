// Command input

module svh_cmd_in #(
    parameter int LANES = 2
) (
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 port_rst,

    input  logic [127:0]         cmd_tdata,
    input  logic                 cmd_tvalid,
    input  logic                 cmd_tlast,
    output logic                 cmd_tready,

    input  logic [1:0]           lane_enable,
    input  logic [LANES-1:0]     lane_ready,
    input  logic [6*LANES-1:0]   lane_completed_0,
    input  logic [6*LANES-1:0]   lane_completed_1,
    input  logic [2*LANES-1:0]   frame_allow,
    input  logic                 memories_cleared,

    output logic [LANES-1:0]     start,
    output logic [62:0]          header,
    output logic [303:0]         corners,
    output logic                 framing_error
);

    // Beat slot of the next transfer (one-hot), and the drop state after a beat 4 without last
    logic [4:0]       beat_select;
    logic             dropping;
    logic [LANES-1:0] launch;
    logic             discard;

    // Header fields
    logic       lane_index;
    logic [1:0] camera_a;
    logic [1:0] camera_b;
    logic       two_camera;
    logic [1:0] seam;
    logic [1:0] seam_next;
    logic       stats_enable;
    logic       parity;

    assign lane_index = header[1];
    assign camera_a = header[3:2];
    assign camera_b = header[5:4];
    assign two_camera = header[6];
    assign seam = header[14:13];
    assign seam_next = seam + 2'd1;
    assign stats_enable = header[15];
    assign parity = header[16];

    // Check the command against the lanes
    logic             lane_exists;
    logic             seam_match;
    logic             discard_command;
    logic [LANES-1:0] launch_allowed;
    logic             last_beat_ready;

    assign lane_exists = (LANES == 2) || !lane_index;
    assign seam_match = (camera_a == seam && camera_b == seam_next) || (camera_a == seam_next && camera_b == seam);
    assign discard_command = !lane_exists || !lane_enable[lane_index] || (stats_enable && two_camera && !seam_match);

    for (genvar lane = 0; lane < LANES; lane++) begin : g_allow
        logic slot_0_complete;
        logic slot_1_complete;
        assign slot_0_complete = lane_completed_0[6*lane +: 6] == header[22:17];
        assign slot_1_complete = !two_camera || lane_completed_1[6*lane +: 6] == header[28:23];
        assign launch_allowed[lane] = !discard_command && lane_index == 1'(lane) && lane_ready[lane]
                                      && slot_0_complete && slot_1_complete && frame_allow[2*lane + parity]
                                      && memories_cleared;
    end

    assign last_beat_ready = discard_command || |launch_allowed;

    // Next beat state for a given transfer outcome: {beat_select, dropping, error}
    function automatic logic [6:0] next_beat_state(input logic taken, input logic last);
        logic [4:0] select_next;
        logic       dropping_next;
        logic       error;
        select_next = beat_select;
        dropping_next = dropping;
        error = 1'b0;
        if (taken) begin
            if (dropping) begin
                dropping_next = !last;
            end else if (beat_select[4]) begin
                select_next = 5'b00001;
                dropping_next = !last;
                error = !last || discard;
            end else if (last) begin
                select_next = 5'b00001;
                error = 1'b1;
            end else begin
                select_next = beat_select << 1;
            end
        end
        return {select_next, dropping_next, error};
    endfunction

    logic [6:0] state_held;
    logic [6:0] state_taken_last;
    logic [6:0] state_taken_more;
    logic [6:0] state_next;

    assign state_held = next_beat_state(1'b0, 1'b0);
    assign state_taken_last = next_beat_state(cmd_tready, 1'b1);
    assign state_taken_more = next_beat_state(cmd_tready, 1'b0);

    // Let the port signals select between precomputed outcomes to keep their paths short
    assign state_next = !cmd_tvalid ? state_held : cmd_tlast ? state_taken_last : state_taken_more;

    logic at_last_beat_next;
    assign at_last_beat_next = state_next[6] && !state_next[1];

    // A beat 4 that waits without last is no last beat: take it without the header's conditions. A waiting beat
    // keeps its last flag, so the flag seen now is that of the beat taken next.
    logic unframed_beat_waiting;
    assign unframed_beat_waiting = beat_select[4] && !dropping && cmd_tvalid && !cmd_tlast;

    always_ff @(posedge clk) begin
        if (rst) begin
            beat_select <= 5'b00001;
            dropping <= 1'b0;
            framing_error <= 1'b0;
            discard <= 1'b0;
        end else begin
            beat_select <= state_next[6:2];
            dropping <= state_next[1];
            framing_error <= state_next[0];
            discard <= discard_command;
        end
    end

    // Ready and the last-beat decision, taken one cycle ahead
    always_ff @(posedge clk) begin
        if (port_rst) begin
            cmd_tready <= 1'b0;
            launch <= '0;
        end else begin
            cmd_tready <= memories_cleared && (!at_last_beat_next || last_beat_ready || unframed_beat_waiting);
            launch <= at_last_beat_next ? launch_allowed : '0;
        end
    end

    // Start the lane on a last beat that was ready for it
    always_ff @(posedge clk) begin
        if (rst)
            start <= '0;
        else
            start <= (cmd_tvalid && cmd_tlast) ? launch : '0;
    end

    // Capture the beats straight from the port
    always_ff @(posedge clk) begin
        if (cmd_tready && beat_select[0])
            header <= cmd_tdata[62:0];
    end

    for (genvar beat = 1; beat <= 4; beat++) begin : g_corner_beat
        always_ff @(posedge clk) begin
            if (cmd_tready && beat_select[beat]) begin
                corners[76*(beat-1) +: 38] <= {cmd_tdata[50:32], cmd_tdata[18:0]};
                corners[76*(beat-1) + 38 +: 38] <= {cmd_tdata[114:96], cmd_tdata[82:64]};
            end
        end
    end

endmodule
