// Register file

module svh_regs #(
    parameter int LANES = 2
) (
    input  logic               clk,
    input  logic               rst,

    input  logic [2:0]         req,
    input  logic [2:0]         req_write,
    input  logic [23:0]        req_address,
    input  logic [95:0]        req_data,
    output logic [2:0]         ack,
    output logic [95:0]        ack_data,

    output logic               manual,
    output logic [1:0]         lane_enable,
    output logic [191:0]       manual_gains,
    output logic [15:0]        lambda,
    output logic [7:0]         fraction,
    output logic [15:0]        max_step,
    output logic               inject_parity,
    output logic               inject_single,
    output logic               inject_double,
    input  logic               inject_parity_done,
    input  logic               inject_single_done,
    input  logic               inject_double_done,

    input  logic               solver_busy,
    input  logic               solve_done,
    input  logic [3:0]         memory_state,
    input  logic               memories_cleared,
    input  logic [191:0]       applied_gains,

    input  logic [LANES-1:0]   parity_error,
    input  logic               corrected,
    input  logic               uncorrected,
    input  logic               framing_error
);

    localparam logic [31:0] ID_VALUE = 32'h4B53_5648;

    // Base-layer release 1.5 in bits 15:8, metal revision 0 in bits 7:0
    localparam logic [31:0] REVISION_VALUE = 32'h0000_1500;

    // Word addresses
    localparam logic [7:0] ADDRESS_ID        = 8'h00;
    localparam logic [7:0] ADDRESS_CONTROL   = 8'h01;
    localparam logic [7:0] ADDRESS_LAMBDA    = 8'h02;
    localparam logic [7:0] ADDRESS_FILTER    = 8'h03;
    localparam logic [7:0] ADDRESS_STATUS    = 8'h04;
    localparam logic [7:0] ADDRESS_INJECT    = 8'h05;
    localparam logic [7:0] ADDRESS_PARITY    = 8'h06;
    localparam logic [7:0] ADDRESS_CORRECTED = 8'h07;
    localparam logic [7:0] ADDRESS_UNCORRECT = 8'h08;
    localparam logic [7:0] ADDRESS_FRAMING   = 8'h09;
    localparam logic [7:0] ADDRESS_REVISION  = 8'h0A;
    localparam logic [7:0] ADDRESS_MANUAL    = 8'h10;
    localparam logic [7:0] ADDRESS_GAIN      = 8'h20;

    // Synchronize the requests
    logic [2:0] req_seen;

    svh_sync #(
        .WIDTH (3)
    ) u_req_sync (
        .clk      (clk),
        .data_in  (req),
        .data_out (req_seen)
    );

    // Ignore a request after reset until it has been seen low
    logic [2:0] armed;
    logic [2:0] granted;
    logic [2:0] pending;

    assign pending = armed & req_seen & ~ack & ~granted;

    always_ff @(posedge clk) begin
        if (rst)
            armed <= '0;
        else
            armed <= armed | ~req_seen;
    end

    // Take one channel at a time, lowest first
    logic [1:0] grant_channel;
    logic       grant_valid;

    always_comb begin
        grant_valid = |pending;
        grant_channel = pending[0] ? 2'd0 : pending[1] ? 2'd1 : 2'd2;
    end

    logic        access_valid;
    logic [1:0]  access_channel;
    logic        access_write;
    logic [7:0]  access_address;
    logic [23:0] access_data;

    always_ff @(posedge clk) begin
        if (rst)
            access_valid <= 1'b0;
        else
            access_valid <= grant_valid;
    end

    always_ff @(posedge clk) begin
        if (grant_valid) begin
            access_channel <= grant_channel;
            access_write <= req_write[grant_channel];
            access_address <= req_address[8*grant_channel +: 8];
            access_data <= req_data[32*grant_channel +: 24];
        end
    end

    // Acknowledge after the access and drop it when the request falls
    always_ff @(posedge clk) begin
        if (rst) begin
            granted <= '0;
            ack <= '0;
        end else begin
            for (int channel = 0; channel < 3; channel++) begin
                if (grant_valid && grant_channel == 2'(channel))
                    granted[channel] <= 1'b1;
                else if (access_valid && access_channel == 2'(channel))
                    granted[channel] <= 1'b0;
                if (access_valid && access_channel == 2'(channel))
                    ack[channel] <= 1'b1;
                else if (!req_seen[channel])
                    ack[channel] <= 1'b0;
            end
        end
    end

    // Decode the access
    logic write_now;
    logic write_control;
    logic write_lambda;
    logic write_filter;
    logic write_inject;
    logic write_parity;
    logic write_corrected;
    logic write_uncorrect;
    logic write_framing;

    assign write_now = access_valid && access_write;
    assign write_control = write_now && access_address == ADDRESS_CONTROL;
    assign write_lambda = write_now && access_address == ADDRESS_LAMBDA;
    assign write_filter = write_now && access_address == ADDRESS_FILTER;
    assign write_inject = write_now && access_address == ADDRESS_INJECT;
    assign write_parity = write_now && access_address == ADDRESS_PARITY;
    assign write_corrected = write_now && access_address == ADDRESS_CORRECTED;
    assign write_uncorrect = write_now && access_address == ADDRESS_UNCORRECT;
    assign write_framing = write_now && access_address == ADDRESS_FRAMING;

    // Control registers
    always_ff @(posedge clk) begin
        if (rst) begin
            manual <= 1'b0;
            lane_enable <= 2'b11;
            lambda <= 16'h1000;
            fraction <= 8'd63;
            max_step <= 16'h0800;
        end else begin
            if (write_control) begin
                manual <= access_data[0];
                lane_enable <= access_data[2:1];
            end
            if (write_lambda)
                lambda <= (access_data[15:0] == 16'd0) ? 16'd1 : access_data[15:0];
            if (write_filter) begin
                fraction <= access_data[7:0];
                max_step <= access_data[23:8];
            end
        end
    end

    for (genvar index = 0; index < 12; index++) begin : g_manual
        always_ff @(posedge clk) begin
            if (rst)
                manual_gains[16*index +: 16] <= 16'h4000;
            else if (write_now && access_address == ADDRESS_MANUAL + 8'(index))
                manual_gains[16*index +: 16] <= access_data[15:0];
        end
    end

    // Injection bits clear themselves when they have acted
    always_ff @(posedge clk) begin
        if (rst) begin
            inject_parity <= 1'b0;
            inject_single <= 1'b0;
            inject_double <= 1'b0;
        end else if (write_inject) begin
            inject_parity <= access_data[0];
            inject_single <= access_data[1];
            inject_double <= access_data[2];
        end else begin
            if (inject_parity_done)
                inject_parity <= 1'b0;
            if (inject_single_done)
                inject_single <= 1'b0;
            if (inject_double_done)
                inject_double <= 1'b0;
        end
    end

    // Event counters saturate, and a write clears them
    logic [15:0] parity_count;
    logic [15:0] corrected_count;
    logic [15:0] uncorrect_count;
    logic [15:0] framing_count;
    logic [7:0]  solve_count;

    function automatic logic [15:0] count_up(input logic [15:0] count, input logic [1:0] events);
        logic [16:0] sum;
        sum = {1'b0, count} + {15'd0, events};
        return sum[16] ? 16'hFFFF : sum[15:0];
    endfunction

    logic [1:0] parity_events;

    always_comb begin
        parity_events = '0;
        for (int lane = 0; lane < LANES; lane++)
            parity_events = parity_events + {1'b0, parity_error[lane]};
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            parity_count <= '0;
            corrected_count <= '0;
            uncorrect_count <= '0;
            framing_count <= '0;
            solve_count <= '0;
        end else begin
            parity_count <= write_parity ? 16'd0 : count_up(parity_count, parity_events);
            corrected_count <= write_corrected ? 16'd0 : count_up(corrected_count, {1'b0, corrected});
            uncorrect_count <= write_uncorrect ? 16'd0 : count_up(uncorrect_count, {1'b0, uncorrected});
            framing_count <= write_framing ? 16'd0 : count_up(framing_count, {1'b0, framing_error});
            solve_count <= solve_count + {7'd0, solve_done};
        end
    end

    // Read multiplexer
    logic [31:0] read_value;

    always_comb begin
        read_value = '0;
        case (access_address)
            ADDRESS_ID:        read_value = ID_VALUE;
            ADDRESS_CONTROL:   read_value = {29'd0, lane_enable, manual};
            ADDRESS_LAMBDA:    read_value = {16'd0, lambda};
            ADDRESS_FILTER:    read_value = {8'd0, max_step, fraction};
            ADDRESS_STATUS:    read_value = {16'd0, solve_count, 2'd0, memories_cleared, memory_state, solver_busy};
            ADDRESS_INJECT:    read_value = {29'd0, inject_double, inject_single, inject_parity};
            ADDRESS_PARITY:    read_value = {16'd0, parity_count};
            ADDRESS_CORRECTED: read_value = {16'd0, corrected_count};
            ADDRESS_UNCORRECT: read_value = {16'd0, uncorrect_count};
            ADDRESS_FRAMING:   read_value = {16'd0, framing_count};
            ADDRESS_REVISION:  read_value = REVISION_VALUE;
            default: begin
                for (int index = 0; index < 12; index++) begin
                    if (access_address == ADDRESS_MANUAL + 8'(index))
                        read_value = {16'd0, manual_gains[16*index +: 16]};
                    if (access_address == ADDRESS_GAIN + 8'(index))
                        read_value = {16'd0, applied_gains[16*index +: 16]};
                end
            end
        endcase
    end

    always_ff @(posedge clk) begin
        for (int channel = 0; channel < 3; channel++)
            if (access_valid && !access_write && access_channel == 2'(channel))
                ack_data[32*channel +: 32] <= read_value;
    end

endmodule
