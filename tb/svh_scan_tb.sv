// Scan shift testbench of the svh_top netlist
`timescale 1ns/1ps

// Block under test: svh_top, or a level with its ports
`ifndef DUT_TOP
`define DUT_TOP svh_top
`endif

module svh_scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA_BITS = 64;
  localparam int ERROR_LIMIT = 10;
  localparam realtime HALF_PERIOD = 2.5;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  wire cmd_tready;
  wire fill_tready;
  wire [63:0] out_tdata;
  wire [7:0] out_tkeep;
  wire out_tvalid;
  wire ring_out_valid;
  wire [31:0] ring_out_data;

  `DUT_TOP dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .cmd_tdata('0),
    .cmd_tvalid(1'b0),
    .cmd_tlast(1'b0),
    .cmd_tready(cmd_tready),
    .fill_tdata('0),
    .fill_tvalid(1'b0),
    .fill_tlast(1'b0),
    .fill_tready(fill_tready),
    .out_tdata(out_tdata),
    .out_tkeep(out_tkeep),
    .out_tvalid(out_tvalid),
    .out_tready(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .ring_in_valid(1'b0),
    .ring_in_data('0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clocks at 200 MHz in shift mode
  always #HALF_PERIOD core_clk = ~core_clk;
  always #HALF_PERIOD ring_clk = ~ring_clk;

  int length [CHAINS];
  bit inverted [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + EXTRA_BITS];
  int matched [CHAINS];
  int errors [CHAINS];

  // Read the expected length and inversion of each chain
  task automatic read_table(string path);
    int file;
    int chain;
    int chain_length;
    int chain_inverted;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan_tb: cannot open %s", path);
    for (int line = 0; line < CHAINS; line++) begin
      if ($fscanf(file, "%d %d %d", chain, chain_length, chain_inverted) != 3) $fatal(1, "scan_tb: %s is short", path);
      if (chain_length < 1 || chain_length > MAX_LENGTH) $fatal(1, "scan_tb: chain %0d length %0d", chain, chain_length);
      length[chain] = chain_length;
      inverted[chain] = chain_inverted[0];
    end
    $fclose(file);
  endtask

  initial begin
    string table_path;
    int seed;
    int longest;
    int pattern_bits;
    int cycles;
    int failed;

    if (!$value$plusargs("chains=%s", table_path)) $fatal(1, "scan_tb: give +chains=TABLE");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    read_table(table_path);
    longest = 0;
    foreach (length[chain]) if (length[chain] > longest) longest = length[chain];

    // Draw one pattern a chain, longer than the longest chain
    pattern_bits = longest + EXTRA_BITS;
    void'($urandom(seed));
    foreach (pattern[chain]) for (int bit_index = 0; bit_index < pattern_bits; bit_index++)
      pattern[chain][bit_index] = $urandom_range(1);
    cycles = pattern_bits + longest;
    $display("scan_tb: shifting %0d bits through %0d chains (longest %0d flops) in %0d cycles, seed %0d",
             pattern_bits, CHAINS, longest, cycles, seed);

    // Shift, and compare each chain's output with its pattern delayed by the chain length
    foreach (scan_in[chain]) scan_in[chain] = pattern[chain][0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge core_clk);
      @(negedge core_clk);
      foreach (length[chain]) begin
        int index;
        index = cycle - length[chain] + 1;
        if (index >= 0 && index < pattern_bits) begin
          if (scan_out[chain] === (pattern[chain][index] ^ inverted[chain])) begin
            matched[chain]++;
          end else begin
            errors[chain]++;
            if (errors[chain] <= ERROR_LIMIT)
              $display("scan_tb: chain %0d bit %0d at cycle %0d: scan_out %b, expected %b", chain, index, cycle,
                       scan_out[chain], pattern[chain][index] ^ inverted[chain]);
          end
        end
        scan_in[chain] = cycle + 1 < pattern_bits ? pattern[chain][cycle + 1] : 1'b0;
      end
      if (cycle % 500 == 499) $display("scan_tb: cycle %0d of %0d", cycle + 1, cycles);
    end

    // Report each chain
    failed = 0;
    foreach (length[chain]) begin
      $display("scan_tb: chain %0d, %0d flops, %0d of %0d bits matched, %0d wrong: %s", chain, length[chain],
               matched[chain], pattern_bits, errors[chain], errors[chain] == 0 ? "pass" : "FAIL");
      if (errors[chain] != 0 || matched[chain] != pattern_bits) failed++;
    end
    if (failed != 0) $error("scan_tb: %0d of %0d chains FAIL", failed, CHAINS);
    else $display("scan_tb: all %0d chains PASS", CHAINS);
    $finish;
  end

endmodule
