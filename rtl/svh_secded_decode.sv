// SEC-DED decoder for the statistics words

module svh_secded_decode (
    input  logic         clk,
    input  logic         rst,
    input  logic         in_valid,
    input  logic [127:0] in_word,
    output logic         out_valid,
    output logic [119:0] out_data,
    output logic         out_single,
    output logic         out_double
);

    function automatic logic [6:0] data_position(input int index);
        int count;
        logic [6:0] result;
        count = 0;
        result = '0;
        for (int position = 3; position < 128; position++) begin
            if ((position & (position - 1)) != 0) begin
                if (count == index)
                    result = 7'(position);
                count++;
            end
        end
        return result;
    endfunction

    function automatic logic [119:0] check_mask(input logic [2:0] check_index);
        logic [119:0] mask;
        logic [6:0] position;
        for (int index = 0; index < 120; index++) begin
            position = data_position(index);
            mask[index] = position[check_index];
        end
        return mask;
    endfunction

    logic         syndrome_valid;
    logic [6:0]   syndrome;
    logic         word_parity;
    logic [119:0] raw_data;
    logic [6:0]   syndrome_next;

    // Compute the syndrome and the overall parity
    for (genvar check_index = 0; check_index < 7; check_index++) begin : g_syndrome
        localparam logic [119:0] MASK = check_mask(3'(check_index));
        assign syndrome_next[check_index] = ^(in_word[119:0] & MASK) ^ in_word[120 + check_index];
    end

    always_ff @(posedge clk) begin
        if (rst)
            syndrome_valid <= 1'b0;
        else
            syndrome_valid <= in_valid;
    end

    always_ff @(posedge clk) begin
        if (in_valid) begin
            syndrome <= syndrome_next;
            word_parity <= ^in_word;
            raw_data <= in_word[119:0];
        end
    end

    // Flip the bit that the syndrome names, or drop a word with two errors
    logic [119:0] flip;
    logic         double_error;

    for (genvar index = 0; index < 120; index++) begin : g_flip
        localparam logic [6:0] POSITION = data_position(index);
        assign flip[index] = word_parity & (syndrome == POSITION);
    end

    assign double_error = ~word_parity & (syndrome != 7'd0);

    always_ff @(posedge clk) begin
        if (rst)
            out_valid <= 1'b0;
        else
            out_valid <= syndrome_valid;
    end

    always_ff @(posedge clk) begin
        if (syndrome_valid) begin
            out_data <= double_error ? '0 : raw_data ^ flip;
            out_single <= word_parity;
            out_double <= double_error;
        end
    end

endmodule
