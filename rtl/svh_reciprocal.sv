// Reciprocal table of the gain solver

module svh_reciprocal (
    input  logic [7:0]  index,
    output logic [15:0] reciprocal
);

    localparam int ENTRIES = 256;
    localparam int WIDTH = 16;

    // Entry t is 2^25 / (2 (256 + t) + 1), about 2^24 / (256 + t + 0.5)
    function automatic logic [ENTRIES*WIDTH-1:0] build_table();
        logic [ENTRIES*WIDTH-1:0] entries;
        for (int entry = 0; entry < ENTRIES; entry++)
            entries[entry*WIDTH +: WIDTH] = WIDTH'((33'd1 << 25) / (33'd2 * (33'd256 + 33'(entry)) + 33'd1));
        return entries;
    endfunction

    localparam logic [ENTRIES*WIDTH-1:0] TABLE = build_table();

    assign reciprocal = TABLE[index*WIDTH +: WIDTH];

endmodule
