// Simulation model of the integrated clock gate cell

module ICGx1_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latch;

    // Open the latch while the clock is low
    always @(CLK or ENA or SE)
        if (!CLK)
            enable_latch <= ENA | SE;

    assign GCLK = CLK & enable_latch;

endmodule
