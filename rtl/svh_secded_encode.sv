// SEC-DED encoder for the statistics words

module svh_secded_encode (
    input  logic [119:0] data,
    output logic [127:0] word
);

    // Position of data bit index among the Hamming positions 1 to 127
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

    // Data bits covered by one check bit
    function automatic logic [119:0] check_mask(input logic [2:0] check_index);
        logic [119:0] mask;
        logic [6:0] position;
        for (int index = 0; index < 120; index++) begin
            position = data_position(index);
            mask[index] = position[check_index];
        end
        return mask;
    endfunction

    // Data bits with an even number of ones in their position, which set the overall parity
    function automatic logic [119:0] overall_mask();
        logic [119:0] mask;
        for (int index = 0; index < 120; index++)
            mask[index] = ~^data_position(index);
        return mask;
    endfunction

    localparam logic [119:0] OVERALL_MASK = overall_mask();

    logic [6:0] check;

    for (genvar check_index = 0; check_index < 7; check_index++) begin : g_check
        localparam logic [119:0] MASK = check_mask(3'(check_index));
        assign check[check_index] = ^(data & MASK);
    end

    assign word = {^(data & OVERALL_MASK), check, data};

endmodule
