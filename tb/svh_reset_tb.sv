// Four-state reset testbench of svh_top
`timescale 1ns/1ps

// Block under test: svh_top, or a level with its ports
`ifndef DUT_TOP
`define DUT_TOP svh_top
`endif

module svh_reset_tb;

  localparam realtime CORE_HALF_PERIOD = 0.3367;
  localparam realtime RING_HALF_PERIOD = 5.0;
  localparam realtime DRIVE_DELAY = 0.1;
  localparam int ACTED_EDGES = 4;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 4;
  localparam int CLEAR_CYCLES = 512;
  localparam int READY_MARGIN = 64;
  localparam int IDLE_RING_CYCLES = 20;
  localparam int ERROR_LIMIT = 10;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  wire cmd_tready;
  wire fill_tready;
  wire [63:0] out_tdata;
  wire [7:0] out_tkeep;
  wire out_tvalid;
  wire ring_out_valid;
  wire [31:0] ring_out_data;
  wire [15:0] scan_out;

  // Idle inputs throughout
  `DUT_TOP dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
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
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(1'b0),
    .ring_in_data('0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  always #CORE_HALF_PERIOD core_clk = ~core_clk;
  always #RING_HALF_PERIOD ring_clk = ~ring_clk;

  // Count each domain's edges, in total and with its reset pin low
  int core_edges;
  int core_edges_in_reset;
  int ring_edges;
  int ring_edges_in_reset;
  int errors;
  int checks;

  always @(posedge core_clk) begin
    core_edges++;
    core_edges_in_reset = core_rst_n ? 0 : core_edges_in_reset + 1;
  end

  always @(posedge ring_clk) begin
    ring_edges++;
    ring_edges_in_reset = ring_rst_n ? 0 : ring_edges_in_reset + 1;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) $display("reset_tb: %0t: %s", $realtime, message);
  endfunction

  // Check the core outputs between edges, once the synchronized reset has acted
  wire [10:0] core_control = {cmd_tready, fill_tready, out_tvalid, out_tkeep};

  always @(negedge core_clk) begin
    if (core_edges >= ACTED_EDGES) begin
      checks++;
      if ($isunknown(core_control))
        fail($sformatf("core edge %0d: cmd_tready %b fill_tready %b out_tvalid %b out_tkeep %b unknown", core_edges,
                       cmd_tready, fill_tready, out_tvalid, out_tkeep));
      else if (core_edges_in_reset >= ACTED_EDGES && core_control != '0)
        fail($sformatf("core edge %0d in reset: cmd_tready %b fill_tready %b out_tvalid %b out_tkeep %b not low",
                       core_edges, cmd_tready, fill_tready, out_tvalid, out_tkeep));
    end
  end

  // Check the ring output the same way
  always @(negedge ring_clk) begin
    if (ring_edges >= ACTED_EDGES) begin
      checks++;
      if ($isunknown(ring_out_valid))
        fail($sformatf("ring edge %0d: ring_out_valid unknown", ring_edges));
      else if (ring_edges_in_reset >= ACTED_EDGES && ring_out_valid != 1'b0)
        fail($sformatf("ring edge %0d in reset: ring_out_valid high", ring_edges));
    end
  end

  task automatic release_core();
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #DRIVE_DELAY core_rst_n = 1'b1;
  endtask

  task automatic pulse_core();
    @(posedge core_clk);
    #DRIVE_DELAY core_rst_n = 1'b0;
    release_core();
  endtask

  task automatic pulse_ring();
    @(posedge ring_clk);
    #DRIVE_DELAY ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #DRIVE_DELAY ring_rst_n = 1'b1;
  endtask

  // Wait for the statistics memories to clear and the inputs to open
  task automatic expect_ready(string phase);
    int waited;
    waited = 0;
    while (!(cmd_tready === 1'b1 && fill_tready === 1'b1) && waited < CLEAR_CYCLES + READY_MARGIN) begin
      @(posedge core_clk);
      waited++;
    end
    if (cmd_tready === 1'b1 && fill_tready === 1'b1)
      $display("reset_tb: %s: cmd_tready and fill_tready high %0d core cycles after the last release", phase, waited);
    else
      fail($sformatf("%s: cmd_tready %b fill_tready %b after %0d core cycles", phase, cmd_tready, fill_tready, waited));
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // Hold a pin high from the start to leave its domain unreset
    if ($test$plusargs("no_core_reset")) core_rst_n = 1'b1;
    if ($test$plusargs("no_ring_reset")) ring_rst_n = 1'b1;

    // Reset both domains from the start of the run
    $display("reset_tb: both resets low from time 0, idle inputs");
    fork
      release_core();
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        #DRIVE_DELAY ring_rst_n = 1'b1;
      end
    join
    $display("reset_tb: both resets released at %0t", $realtime);
    expect_ready("both domains");

    // Reset the core alone while the ring runs
    $display("reset_tb: core reset alone");
    pulse_core();
    expect_ready("core alone");

    // Reset the ring alone while the core runs
    $display("reset_tb: ring reset alone");
    pulse_ring();
    repeat (IDLE_RING_CYCLES) @(posedge ring_clk);

    $display("reset_tb: %0d core and %0d ring edges, %0d checks, %0d errors", core_edges, ring_edges, checks, errors);
    if (errors != 0) $error("reset_tb: FAIL, a control output was unknown or not low in reset");
    else $display("reset_tb: PASS");
    $finish;
  end

endmodule
