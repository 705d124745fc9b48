// Camera tile slot that reads each bank with its neighbour's enable

module svh_tile_slot (
    input  logic         clk,
    input  logic         pipeline_clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         read_request,
    input  logic [4:0]   read_x,
    input  logic [4:0]   read_y,
    output logic [127:0] taps,
    input  logic         fill_write,
    input  logic [6:0]   fill_address,
    input  logic [255:0] fill_data
);

    localparam int BANKS = 4;
    localparam int TAPS = 4;
    localparam int SOURCES = 2 * BANKS;
    localparam int WORD_WIDTH = 64;
    localparam int PIXEL_WIDTH = 32;

    logic [BANKS-1:0][6:0] bank_address;
    logic [BANKS-1:0] bank_needed;
    logic [BANKS-1:0][6:0] read_address;
    logic [BANKS-1:0] read_enable;
    logic [BANKS-1:0][WORD_WIDTH-1:0] read_data;
    logic read_valid;
    logic [1:0] select_x;
    logic select_y;
    logic [TAPS-1:0][SOURCES-1:0] tap_select;
    logic [TAPS-1:0][SOURCES-1:0] tap_select_next;
    logic sample_valid;
    logic [TAPS-1:0][PIXEL_WIDTH-1:0] sample;

    // Address every bank for the 2x2 window at (read_x, read_y)
    // Bank 2 r + c holds window rows with bit 0 equal to r and pixel pairs with bit 0 equal to c. Row 0 and
    // column 0 step to the next word when the window starts on an odd row or an odd pair.
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_address
        logic [3:0] row_word;
        logic [2:0] column_word;

        if (bank / 2 == 1) begin : g_row_one
            assign row_word = read_y[4:1];
        end else begin : g_row_zero
            assign row_word = read_y[4:1] + {3'b000, read_y[0]};
        end

        if (bank % 2 == 1) begin : g_column_one
            assign column_word = read_x[4:2];
            assign bank_needed[bank] = read_x[0] | read_x[1];
        end else begin : g_column_zero
            assign column_word = read_x[4:2] + {2'b00, read_x[1]};
            assign bank_needed[bank] = read_x[0] | ~read_x[1];
        end

        assign bank_address[bank] = {row_word, column_word};
    end

    // Register the addresses beside each bank
    always_ff @(posedge pipeline_clk) begin
        if (rst) begin
            read_enable <= '0;
            read_valid <= 1'b0;
        end else begin
            read_enable <= {BANKS{read_request}} & bank_needed;
            read_valid <= read_request;
        end
    end

    always_ff @(posedge pipeline_clk) begin
        if (read_request) begin
            read_address <= bank_address;
            select_x <= read_x[1:0];
            select_y <= read_y[0];
        end
    end

    // Read the banks and write fill beats
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
        svh_tile_bank u_bank (
            .clk           (clk),
            .scan_en       (scan_en),
            .write_enable  (fill_write),
            .write_address (fill_address),
            .write_data    (fill_data[bank*WORD_WIDTH +: WORD_WIDTH]),
            .read_enable   (read_enable[bank ^ 1]),
            .read_address  (read_address[bank]),
            .read_data     (read_data[bank])
        );
    end

    // Decode one-hot tap selects for the read cycle
    // Source 2 b + h is half h of bank b. Taps are T00, T10, T01 and T11.
    always_comb begin
        logic [1:0] right_column;

        right_column = {select_x[1] ^ select_x[0], ~select_x[0]};
        tap_select_next = '0;
        tap_select_next[0][{select_y, select_x[1], select_x[0]}] = 1'b1;
        tap_select_next[1][{select_y, right_column}] = 1'b1;
        tap_select_next[2][{~select_y, select_x[1], select_x[0]}] = 1'b1;
        tap_select_next[3][{~select_y, right_column}] = 1'b1;
    end

    always_ff @(posedge pipeline_clk) begin
        if (rst) begin
            sample_valid <= 1'b0;
        end else begin
            sample_valid <= read_valid;
        end
    end

    always_ff @(posedge pipeline_clk) begin
        if (read_valid) begin
            tap_select <= tap_select_next;
        end
    end

    // Select the taps straight after the read
    // The selects are one-hot and registered, so each tap bit is one eight-input AND-OR behind the macro output.
    always_comb begin
        for (int tap = 0; tap < TAPS; tap++) begin
            sample[tap] = '0;
            for (int source = 0; source < SOURCES; source++) begin
                sample[tap] = sample[tap]
                            | ({PIXEL_WIDTH{tap_select[tap][source]}}
                               & read_data[source / 2][(source % 2)*PIXEL_WIDTH +: PIXEL_WIDTH]);
            end
        end
    end

    always_ff @(posedge pipeline_clk) begin
        if (sample_valid) begin
            taps <= sample;
        end
    end

endmodule
