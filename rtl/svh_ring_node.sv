// Register ring node

module svh_ring_node #(
    parameter int NODE_ID = 1
) (
    input  logic        ring_clk,
    input  logic        rst,
    input  logic        port_rst,

    input  logic        ring_in_valid,
    input  logic [31:0] ring_in_data,
    output logic        ring_out_valid,
    output logic [31:0] ring_out_data,

    output logic [2:0]  req,
    output logic [2:0]  req_write,
    output logic [23:0] req_address,
    output logic [95:0] req_data,
    input  logic [2:0]  ack,
    input  logic [95:0] ack_data
);

    localparam int STAGES = 5;
    localparam logic [1:0] STATUS_DONE = 2'd0;
    localparam logic [1:0] STATUS_NOT_AVAILABLE = 2'd1;

    // Delay line ahead of the output register, stage 1 taking the port
    logic [STAGES:1] stage_valid;
    logic [31:0]     stage_data [1:STAGES];

    // Answer tags of a request header in stages 3 to 5
    logic [STAGES:3] tag_answer;
    logic [STAGES:3] tag_channel_valid;
    logic [1:0]      tag_channel [3:STAGES];

    always_ff @(posedge ring_clk) begin
        stage_data[1] <= ring_in_data;
        for (int stage = 2; stage <= STAGES; stage++)
            stage_data[stage] <= stage_data[stage-1];
    end

    always_ff @(posedge ring_clk) begin
        if (rst)
            stage_valid <= '0;
        else
            stage_valid <= {stage_valid[STAGES-1:1], ring_in_valid};
    end

    // Find the headers addressed to this node
    logic expect_data;
    logic is_header;
    logic is_request;
    logic request_header;

    assign is_header = stage_valid[1] && !expect_data;
    assign is_request = is_header && stage_data[1][31:26] == 6'(NODE_ID) && !stage_data[1][24];

    always_ff @(posedge ring_clk) begin
        if (rst) begin
            expect_data <= 1'b0;
            request_header <= 1'b0;
        end else begin
            expect_data <= is_header;
            request_header <= is_request;
        end
    end

    // Acknowledges from the core
    logic [2:0] ack_seen;

    svh_sync #(
        .WIDTH (3)
    ) u_ack_sync (
        .clk      (ring_clk),
        .data_in  (ack),
        .data_out (ack_seen)
    );

    // Open the channel in turn once the data word has arrived
    logic [1:0] turn;
    logic       launch;
    logic       channel_free;

    assign launch = request_header && stage_valid[1];
    // Channel 3 does not exist: turn counts 0 to 2, and an index of 3 reads as a busy channel
    always_comb begin
        case (turn)
            2'd0: channel_free = !req[0] && !ack_seen[0];
            2'd1: channel_free = !req[1] && !ack_seen[1];
            2'd2: channel_free = !req[2] && !ack_seen[2];
            default: channel_free = 1'b0;
        endcase
    end

    always_ff @(posedge ring_clk) begin
        if (rst)
            turn <= 2'd0;
        else if (launch)
            turn <= (turn == 2'd2) ? 2'd0 : turn + 2'd1;
    end

    always_ff @(posedge ring_clk) begin
        for (int channel = 0; channel < 3; channel++) begin
            if (launch && channel_free && turn == 2'(channel)) begin
                req_write[channel] <= stage_data[2][25];
                req_address[8*channel +: 8] <= stage_data[2][9:2];
                req_data[32*channel +: 32] <= stage_data[1];
            end
        end
    end

    always_ff @(posedge ring_clk) begin
        if (rst) begin
            tag_answer <= '0;
            tag_channel_valid <= '0;
        end else begin
            tag_answer <= {tag_answer[STAGES-1:3], launch};
            tag_channel_valid <= {tag_channel_valid[STAGES-1:3], launch && channel_free};
        end
    end

    always_ff @(posedge ring_clk) begin
        tag_channel[3] <= turn;
        for (int stage = 4; stage <= STAGES; stage++)
            tag_channel[stage] <= tag_channel[stage-1];
    end

    // Answer when the header leaves; an acknowledge not yet seen means the core is not available
    logic       answer_now;
    logic [1:0] answer_channel;
    logic       answer_done;
    logic       answer_seen;
    logic [1:0] answer_status;
    logic       answer_read;
    logic       replace_data;
    logic [31:0] answer_data;

    assign answer_now = tag_answer[STAGES];
    assign answer_channel = tag_channel[STAGES];
    logic [31:0] answer_word;

    // A channel tag of 3 is never launched; it reads as not acknowledged, with a zero word
    always_comb begin
        case (answer_channel)
            2'd0: begin answer_seen = ack_seen[0]; answer_word = ack_data[31:0]; end
            2'd1: begin answer_seen = ack_seen[1]; answer_word = ack_data[63:32]; end
            2'd2: begin answer_seen = ack_seen[2]; answer_word = ack_data[95:64]; end
            default: begin answer_seen = 1'b0; answer_word = 32'd0; end
        endcase
    end

    assign answer_done = tag_channel_valid[STAGES] && answer_seen;
    assign answer_status = answer_done ? STATUS_DONE : STATUS_NOT_AVAILABLE;
    assign answer_read = !stage_data[STAGES][25];

    always_ff @(posedge ring_clk) begin
        if (rst)
            req <= '0;
        else
            for (int channel = 0; channel < 3; channel++)
                if (launch && channel_free && turn == 2'(channel))
                    req[channel] <= 1'b1;
                else if (answer_now && tag_channel_valid[STAGES] && answer_channel == 2'(channel))
                    req[channel] <= 1'b0;
    end

    always_ff @(posedge ring_clk) begin
        if (rst)
            replace_data <= 1'b0;
        else
            replace_data <= answer_now && answer_read;
    end

    always_ff @(posedge ring_clk) begin
        if (answer_now && answer_read)
            answer_data <= answer_done ? answer_word : 32'd0;
    end

    // Output register
    always_ff @(posedge ring_clk) begin
        if (port_rst)
            ring_out_valid <= 1'b0;
        else
            ring_out_valid <= stage_valid[STAGES];
    end

    always_ff @(posedge ring_clk) begin
        if (answer_now)
            ring_out_data <= {stage_data[STAGES][31:25], 1'b1, answer_status, stage_data[STAGES][21:0]};
        else if (replace_data)
            ring_out_data <= answer_data;
        else
            ring_out_data <= stage_data[STAGES];
    end

endmodule
