// Fill input

module svh_fill_in #(
    parameter int LANES = 2
) (
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 port_rst,

    input  logic [255:0]         fill_tdata,
    input  logic                 fill_tvalid,
    input  logic                 fill_tlast,
    output logic                 fill_tready,

    input  logic [2*LANES-1:0]   slot_reads_busy,
    input  logic                 memories_cleared,
    input  logic                 inject_parity,
    output logic                 inject_parity_done,

    output logic [LANES-1:0]     fill_write,
    output logic                 fill_slot,
    output logic [6:0]           fill_address,
    output logic [255:0]         fill_data,
    output logic                 fill_last,
    output logic [5:0]           fill_packet
);

    // Beat register, loaded straight from the port
    logic         beat_valid;
    logic [254:0] beat;
    logic         beat_last;
    logic         beat_tail;
    logic         first_beat;

    always_ff @(posedge clk) begin
        if (fill_tready) begin
            beat <= fill_tdata[254:0];
            beat_last <= fill_tlast;
            beat_tail <= first_beat && fill_tdata[255];
        end
    end

    // Hold a tail packet's first beat while its slot still has reads to issue
    logic beat_lane;
    logic beat_slot;
    logic lane_exists;
    logic slot_busy;
    logic beat_waits;
    logic write_now;

    assign beat_lane = beat[240];
    assign beat_slot = beat[241];
    assign lane_exists = (LANES == 2) || !beat_lane;
    if (LANES == 2) begin : g_two_lanes
        assign slot_busy = slot_reads_busy[{beat_lane, beat_slot}];
    end else begin : g_one_lane
        assign slot_busy = !beat_lane && slot_reads_busy[beat_slot];
    end

    assign beat_waits = beat_valid && beat_tail && slot_busy;
    assign write_now = beat_valid && !beat_waits;

    always_ff @(posedge clk) begin
        if (rst) begin
            beat_valid <= 1'b0;
            first_beat <= 1'b1;
        end else begin
            if (fill_tready) begin
                beat_valid <= fill_tvalid;
            end else if (write_now) begin
                beat_valid <= 1'b0;
            end
            if (fill_tready && fill_tvalid) begin
                first_beat <= fill_tlast;
            end
        end
    end

    // Drop ready behind every tail first beat until that beat has been written
    always_ff @(posedge clk) begin
        if (port_rst)
            fill_tready <= 1'b0;
        else if (fill_tready)
            fill_tready <= memories_cleared && !(fill_tvalid && first_beat && fill_tdata[255]);
        else
            fill_tready <= memories_cleared && !beat_waits;
    end

    // Add parity to each pixel
    logic [255:0] stored_pixels;

    for (genvar pixel = 0; pixel < 8; pixel++) begin : g_parity
        logic [29:0] value;
        assign value = beat[30*pixel +: 30];
        assign stored_pixels[32*pixel +: 32] = {^value[29:15], ^value[14:0], value};
    end

    // Invert bit 0 of pixel 0 once, on the next beat written to a lane
    logic inject_now;
    assign inject_now = write_now && lane_exists && inject_parity && !inject_parity_done;

    always_ff @(posedge clk) begin
        if (rst)
            inject_parity_done <= 1'b0;
        else
            inject_parity_done <= inject_now;
    end

    // Write the patch to its lane
    always_ff @(posedge clk) begin
        if (rst)
            fill_write <= '0;
        else
            for (int lane = 0; lane < LANES; lane++)
                fill_write[lane] <= write_now && beat_lane == 1'(lane);
    end

    always_ff @(posedge clk) begin
        if (write_now) begin
            fill_slot <= beat_slot;
            fill_address <= {beat[251:248], beat[254:252]};
            fill_data <= {stored_pixels[255:1], stored_pixels[0] ^ inject_now};
            fill_last <= beat_last;
            fill_packet <= beat[247:242];
        end
    end

endmodule
