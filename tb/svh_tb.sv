// Kurtatsch-SVH top-level testbench
`timescale 1ns/1ps

module svh_tb;

  localparam int NODE_ID = 1;
  localparam int RING_DELAY = 6;
  localparam int FIRST_PIXEL_CYCLES = 22;
  localparam int CLEAR_CYCLES = 512;
  localparam int ERROR_LIMIT = 20;
  localparam int STALL_CYCLES = 20000;
  localparam int DRAIN_CYCLES = 3000;
  localparam int SETTLE_CYCLES = 64;
  localparam int REFUSAL_RING_CYCLES = 30;
  localparam int SCAN_RING_CYCLES = 16;
  localparam int MIN_RESET_EDGES = 3;
  localparam int FAULT_WAIT_CYCLES = 2000;
  localparam int UNFRAMED_WAIT_CYCLES = 4;
  localparam int EDGE_RESETS = 9;
  localparam logic [9:0] CONTROL_ADDRESS = 10'h004;
  localparam logic [31:0] ID_VALUE = 32'h4B53_5648;

  // Ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [127:0] cmd_tdata = '0;
  logic cmd_tvalid = 1'b0;
  logic cmd_tlast = 1'b0;
  wire cmd_tready;
  logic [255:0] fill_tdata = '0;
  logic fill_tvalid = 1'b0;
  logic fill_tlast = 1'b0;
  wire fill_tready;
  wire [63:0] out_tdata;
  wire [7:0] out_tkeep;
  wire out_tvalid;
  logic out_tready = 1'b1;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [31:0] ring_out_data;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  svh_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cmd_tdata(cmd_tdata),
    .cmd_tvalid(cmd_tvalid),
    .cmd_tlast(cmd_tlast),
    .cmd_tready(cmd_tready),
    .fill_tdata(fill_tdata),
    .fill_tvalid(fill_tvalid),
    .fill_tlast(fill_tlast),
    .fill_tready(fill_tready),
    .out_tdata(out_tdata),
    .out_tkeep(out_tkeep),
    .out_tvalid(out_tvalid),
    .out_tready(out_tready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run options
  string test_name;
  string cases_root;
  string case_folder;
  int seed;
  real period_ns;
  bit verbose;
  bit phased;
  bit ring_reset_run;
  bit backpressure;
  bit stall_before_accept;
  bit edge_run;
  int core_reset_cycles;
  int ring_reset_cycles;
  string wrong_check;
  int random_state;
  int junk_state;

  // Scripts by phase (0 alone or before the reset, 1 after it) and lane
  byte lane_op [2][2][$];
  int lane_number [2][2][$];
  logic [255:0] lane_data [2][2][$];
  byte ring_op [2][$];
  int ring_address [2][$];
  logic [31:0] ring_value [2][$];
  logic [31:0] ring_mask [2][$];
  int ring_number [2][$];
  logic [31:0] expected [2][2][$];
  string count_name [2][$];
  int count_value [2][$];

  // Progress and verdict
  int errors = 0;
  longint core_cycle = 0;
  longint ring_cycle = 0;
  longint start_cycle = 0;
  longint last_progress = 0;
  bit finished = 1'b0;
  bit flags [2][32];

  // Lane threads
  int phase = 0;
  int lane_pc [2];
  int lane_wait [2];
  int lane_repeats [2];
  bit lane_done [2];
  int cmd_owner = -1;
  int fill_owner = -1;
  int cmd_last_grant = 1;
  int fill_last_grant = 1;
  bit cmd_taken = 1'b0;
  bit fill_taken = 1'b0;
  int stall_state [2];
  bit stall_armed [2];
  bit stall_every = 1'b1;
  int stall_flag_first = 16;
  longint stall_edge [2];
  int stalls_placed = 0;
  int stalls_exact = 0;
  bit phase_switch = 1'b0;

  // Output checking
  int out_phase = 0;
  int out_index [2];
  int pre_words [2];
  int blocks_seen [2];
  bit block_first [2];
  longint accepted_at [2][$];
  longint tready_low_edge = -1;
  int latency_min = 1 << 30;
  int latency_max = -1;
  int latency_blocks = 0;
  int latency_skipped = 0;
  longint pixels = 0;
  longint first_command_edge = -1;
  longint last_pixel_edge = -1;
  int ready_run = 0;
  bit ready_level = 1'b1;

  // Beats 4 without cmd_tlast and their wait for cmd_tready
  int unframed_wait = 0;
  int unframed_wait_max = 0;
  int unframed_beats = 0;

  // Command framing, as the port sees it
  int beat_count = 0;
  bit dropping = 1'b0;
  logic [127:0] header = '0;
  logic [1:0] lane_enable = 2'b11;
  int framing_seen = 0;

  // Reset tracking
  int core_low_edges = 0;
  int core_high_edges = 0;
  int ring_low_edges = 0;
  int ring_high_edges = 0;
  bit core_reset_acted = 1'b0;
  bit ring_reset_acted = 1'b0;
  bit reset_armed = 1'b0;
  bit reset_done = 1'b0;
  int reset_target = 0;
  longint core_release_edge = -1;
  longint ready_wait_from = -1;
  int ready_delay_functional = -1;
  bit scan_release = 1'b0;
  longint core_ready_guard = -1;
  longint refusal_until = 0;
  bit ring_ignore = 1'b0;
  longint core_fall_edge = -1;
  longint ring_release_edge = -1;
  int early_ring_words = 0;
  bit first_ring_word_due = 1'b0;
  bit first_beats_due = 1'b0;
  longint first_beats_edge = -1;

  // Ring requests that meet the end of a core reset
  bit edge_probe_request = 1'b0;
  int edge_probe_id = -1;
  realtime edge_probe_driven = 0.0;
  int edge_margin_low = 1 << 30;
  int edge_margin_high = -(1 << 30);
  int edge_probes_done = 0;
  int edge_probes_refused = 0;
  bit edge_margin_seen [int];

  // Memory faults, carried out by the probes that the fault bench binds into the memory models
  int fault_probes = 0;
  bit fault_pending [2];
  bit fault_posted [2];
  int fault_target [2];
  int fault_address [2];
  logic [127:0] fault_word [2];
  logic [127:0] fault_mask [2];
  logic [127:0] fault_seen [2];
  int fault_waited [2];
  int faults_posted = 0;
  int faults_done = 0;

  // Previous output beat
  bit last_valid = 1'b0;
  bit last_ready = 1'b0;
  logic [63:0] last_data = '0;
  logic [7:0] last_keep = '0;

  // Ring thread
  typedef enum int {RING_RUN, RING_POLL, RING_PROBE, RING_DONE} ring_state_t;
  ring_state_t ring_state = RING_RUN;
  int ring_phase = 0;
  int ring_pc = 0;
  int ring_wait = 0;
  bit ring_data_pending = 1'b0;
  logic [31:0] ring_data_word = '0;
  int ring_outstanding = 0;
  int ring_requests = 0;
  int ring_refused = 0;
  int ring_issued_in_phase = 0;
  int ring_reset_target = 0;
  bit ring_start = 1'b0;
  bit pre_ring_stopped = 1'b0;
  bit refusal_probe = 1'b0;
  int probe_id = -1;
  int retry_pc = -1;
  int drive_request = -1;
  bit drive_is_data = 1'b0;
  int data_request = -1;
  logic [1:0] answer_status = '0;
  int poll_request = -1;
  longint poll_deadline = 0;
  int probes_left = 0;

  // Ring requests by id
  byte request_op [$];
  int request_pc [$];
  int request_phase [$];
  logic [31:0] request_header [$];
  logic [31:0] request_data [$];
  logic [31:0] request_mask [$];
  logic [1:0] request_status [$];
  bit request_answered [$];
  bit request_matched [$];
  longint request_launch_edge [$];
  longint request_launch_core [$];
  int launch_waiting [$];

  // Ring words on their way through the node
  logic [31:0] passing_word [$];
  longint passing_edge [$];
  int passing_request [$];
  bit passing_is_data [$];

  // Reporting
  function automatic void fail(string text);
    errors++;
    $display("BENCH ERROR at %0.3f ns (core cycle %0d): %s", $realtime, core_cycle, text);
    if (errors >= ERROR_LIMIT) begin
      $display("%0d errors, stopping", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic int next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >>> 17 & 32'h00007fff);
    random_state = random_state ^ (random_state << 5);
    return random_state & 32'h7fffffff;
  endfunction

  // Idle stream lines carry junk from a generator of their own, so the scripts' random choices stay as they are
  function automatic logic [255:0] junk();
    logic [255:0] value;
    for (int word = 0; word < 8; word++) begin
      junk_state = junk_state ^ (junk_state << 13);
      junk_state = junk_state ^ (junk_state >>> 17 & 32'h00007fff);
      junk_state = junk_state ^ (junk_state << 5);
      value[32 * word +: 32] = junk_state;
    end
    return value;
  endfunction

  // Case files
  function automatic string path_of(int which, string file);
    if (!phased) return {case_folder, "/", file};
    return {case_folder, which == 0 ? "/pre/" : "/post/", file};
  endfunction

  task automatic load_lane(int which, int lane);
    int fd;
    int fields;
    int number;
    int target;
    int address;
    logic [127:0] word;
    logic [127:0] mask;
    string line;
    string op;
    logic [255:0] value;
    string path;
    path = path_of(which, $sformatf("lane%0d.txt", lane));
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      lane_op[which][lane].push_back("E");
      lane_number[which][lane].push_back(0);
      lane_data[which][lane].push_back('0);
      return;
    end
    while ($fgets(line, fd) > 0) begin
      op = "";
      number = 0;
      value = '0;
      fields = $sscanf(line, "%s", op);
      if (fields < 1 || op.len() == 0 || op.substr(0, 0) == "#") continue;
      case (op)
        "C", "F", "R": fields = $sscanf(line, "%s %d %h", op, number, value) - 1;
        "S", "W", "N": fields = $sscanf(line, "%s %d", op, number) + 1;
        "X": begin
          fields = $sscanf(line, "%s %d %d %h %h", op, target, address, word, mask) - 3;
          number = 256 * target + address;
          value = {mask, word};
        end
        "E": fields = 3;
        default: fields = 0;
      endcase
      if (fields < 2) begin
        fail({"bad line in ", path, ": ", line});
        continue;
      end
      lane_op[which][lane].push_back(op.getc(0));
      lane_number[which][lane].push_back(number);
      lane_data[which][lane].push_back(value);
    end
    $fclose(fd);
    if (lane_op[which][lane].size() == 0 || lane_op[which][lane][lane_op[which][lane].size() - 1] != "E") begin
      lane_op[which][lane].push_back("E");
      lane_number[which][lane].push_back(0);
      lane_data[which][lane].push_back('0);
    end
  endtask

  task automatic load_ring(int which);
    int fd;
    int fields;
    string line;
    string op;
    int address;
    logic [31:0] value;
    logic [31:0] mask;
    int number;
    string path;
    path = path_of(which, "ring.txt");
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      ring_op[which].push_back("E");
      ring_address[which].push_back(0);
      ring_value[which].push_back('0);
      ring_mask[which].push_back('0);
      ring_number[which].push_back(0);
      return;
    end
    while ($fgets(line, fd) > 0) begin
      op = "";
      address = 0;
      value = '0;
      mask = '0;
      number = 0;
      fields = $sscanf(line, "%s", op);
      if (fields < 1 || op.len() == 0 || op.substr(0, 0) == "#") continue;
      case (op)
        "w": fields = $sscanf(line, "%s %h %h", op, address, value) - 2;
        "r": fields = $sscanf(line, "%s %h %h %h", op, address, value, mask) - 3;
        "p": fields = $sscanf(line, "%s %h %h %h %d", op, address, value, mask, number) - 4;
        "S", "W", "N": fields = $sscanf(line, "%s %d", op, number);
        "E": fields = 2;
        default: fields = 0;
      endcase
      if (fields < 1) begin
        fail({"bad line in ", path, ": ", line});
        continue;
      end
      ring_op[which].push_back(op.getc(0));
      ring_address[which].push_back(address);
      ring_value[which].push_back(value);
      ring_mask[which].push_back(mask);
      ring_number[which].push_back(number);
    end
    $fclose(fd);
    if (ring_op[which].size() == 0 || ring_op[which][ring_op[which].size() - 1] != "E") begin
      ring_op[which].push_back("E");
      ring_address[which].push_back(0);
      ring_value[which].push_back('0);
      ring_mask[which].push_back('0);
      ring_number[which].push_back(0);
    end
  endtask

  task automatic load_expected(int which, int lane);
    int fd;
    int length;
    int times;
    int base;
    string line;
    string word;
    logic [31:0] value;
    string path;
    path = path_of(which, $sformatf("expect_lane%0d.txt", lane));
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      return;
    end
    while ($fgets(line, fd) > 0) begin
      word = "";
      if ($sscanf(line, "%s", word) < 1 || word.len() == 0 || word.substr(0, 0) == "#") continue;

      // Repeat the last LENGTH words TIMES more times: "* LENGTH TIMES"
      if (word == "*") begin
        base = expected[which][lane].size();
        if ($sscanf(line, "%s %d %d", word, length, times) < 3 || length < 1 || length > base) begin
          fail({"bad line in ", path, ": ", line});
          continue;
        end
        base -= length;
        for (int round = 0; round < times; round++)
          for (int index = 0; index < length; index++) expected[which][lane].push_back(expected[which][lane][base + index]);
        continue;
      end
      if ($sscanf(line, "%h", value) < 1) begin
        fail({"bad line in ", path, ": ", line});
        continue;
      end
      expected[which][lane].push_back(value);
    end
    $fclose(fd);
  endtask

  task automatic load_counts(int which);
    int fd;
    string line;
    string name;
    int value;
    fd = $fopen(path_of(which, "expect_counts.txt"), "r");
    if (fd == 0) return;
    while ($fgets(line, fd) > 0) begin
      name = "";
      if ($sscanf(line, "%s %d", name, value) < 2 || name.substr(0, 0) == "#") continue;
      count_name[which].push_back(name);
      count_value[which].push_back(value);
    end
    $fclose(fd);
  endtask

  task automatic load_case();
    int fd;
    int phases;
    case_folder = {cases_root, "/", test_name};
    fd = $fopen({case_folder, "/pre/lane0.txt"}, "r");
    phased = fd != 0;
    if (fd != 0) $fclose(fd);
    phases = phased ? 2 : 1;
    for (int which = 0; which < phases; which++) begin
      for (int lane = 0; lane < 2; lane++) begin
        load_lane(which, lane);
        load_expected(which, lane);
      end
      load_ring(which);
      load_counts(which);
    end
    // The core keeps its state through a ring reset, so both phases form one output stream.
    if (phased && ring_reset_run) begin
      for (int lane = 0; lane < 2; lane++) begin
        foreach (expected[1][lane][index]) expected[0][lane].push_back(expected[1][lane][index]);
      end
    end
    $display("case %s: %0s, lane 0 %0d ops and %0d words, lane 1 %0d ops and %0d words, ring %0d ops",
             case_folder, phased ? (ring_reset_run ? "ring reset" : "core reset") : "one phase",
             lane_op[0][0].size(), expected[0][0].size(), lane_op[0][1].size(), expected[0][1].size(),
             ring_op[0].size());
  endtask

  // Clocks
  task automatic run_core_clock();
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  endtask

  task automatic run_ring_clock(real offset);
    #(offset);
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  endtask

  // Resets
  task automatic reset_at_start();
    repeat (12) @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 1'b1;
    $display("core reset released at %0.3f ns", $realtime);
    repeat (4) @(posedge ring_clk);
    #3.1;
    ring_rst_n = 1'b1;
    $display("ring reset released at %0.3f ns", $realtime);
    repeat (3) @(posedge ring_clk);
    ring_start = 1'b1;
  endtask

  task automatic core_reset_in_traffic();
    int delay;
    int hold;
    int requests_before;
    wait (reset_armed);
    delay = next_random() % 8;
    hold = 4 + next_random() % 5;
    repeat (delay) @(posedge core_clk);
    #(period_ns * 0.41);
    core_rst_n = 1'b0;
    pre_ring_stopped = 1'b1;
    $display("core reset asserted at %0.3f ns after %0d pixel words", $realtime, pre_words[0] + pre_words[1]);
    repeat (hold) @(posedge core_clk);

    // Hold the reset until a ring read sent during it has been refused
    repeat (3) @(posedge ring_clk);
    refusal_probe = 1'b1;
    fork
      wait (probe_id >= 0 && request_answered[probe_id]);
      repeat (40) @(posedge ring_clk);
    join_any
    disable fork;

    // Release the pin in scan mode, where it drives both resets past the synchronizers
    scan_mode = 1'b1;
    scan_release = 1'b1;
    repeat (hold) @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 1'b1;
    phase_switch = 1'b1;
    $display("core reset released in scan mode at %0.3f ns", $realtime);

    // Start the ring script while scan mode still holds, where the ring pin alone decides the ring reset
    repeat (4) @(posedge core_clk);
    #(period_ns * 0.3);
    ring_phase = 1;
    ring_pc = 0;
    ring_wait = 0;
    ring_state = RING_RUN;
    requests_before = ring_requests;
    repeat (SCAN_RING_CYCLES) @(posedge ring_clk);
    @(posedge core_clk);
    #(period_ns * 0.3);
    scan_mode = 1'b0;
    $display("scan mode left at %0.3f ns, %0d ring requests sent in it", $realtime, ring_requests - requests_before);
  endtask

  task automatic ring_reset_in_traffic();
    int delay;
    int hold;
    wait (reset_armed);
    delay = next_random() % 5;
    hold = 4 + next_random() % 4;
    if (ring_reset_cycles > 0) hold = ring_reset_cycles;
    repeat (delay) @(posedge ring_clk);
    #3.7;
    ring_rst_n = 1'b0;
    ring_ignore = 1'b1;
    $display("ring reset asserted at %0.3f ns after %0d ring requests, for %0d cycles", $realtime, ring_requests, hold);
    repeat (hold) @(posedge ring_clk);
    #3.1;
    ring_rst_n = 1'b1;
    $display("ring reset released at %0.3f ns", $realtime);

    // Send a packet at the second and third edges, which the node must drop, and the first request at the fourth
    @(posedge ring_clk);
    early_ring_words = 2;
    repeat (2) @(posedge ring_clk);
    first_ring_word_due = 1'b1;
    ring_ignore = 1'b0;
    ring_phase = 1;
    ring_pc = 0;
    ring_wait = 0;
    ring_state = RING_RUN;
    reset_done = 1'b1;
  endtask

  // Short core resets, each met by a ring read. The pin is released one core cycle later in each, so the read's
  // synchronized request sweeps past the first core edge out of reset. The last reset is the shortest pulse
  // allowed, and the lanes present a fill beat and a command beat from the first cycle after it.
  task automatic core_reset_edges();
    realtime release_at;
    int hold;
    wait (reset_armed);
    pre_ring_stopped = 1'b1;
    $display("core reset sweep starts at %0.3f ns", $realtime);
    for (int index = 0; index < EDGE_RESETS; index++) begin
      @(posedge core_clk);
      #(period_ns * 0.41);
      core_rst_n = 1'b0;
      repeat (MIN_RESET_EDGES + 1) @(posedge core_clk);

      // The read's request opens its channel 25 ns after its header is driven
      edge_probe_request = 1'b1;
      wait (!edge_probe_request);
      release_at = edge_probe_driven + 25.0 - (5 - index) * period_ns;
      while ($realtime + period_ns < release_at) @(posedge core_clk);
      #(period_ns * 0.3);
      core_rst_n = 1'b1;
      wait (request_answered[edge_probe_id]);
      repeat (8) @(posedge core_clk);
    end

    hold = core_reset_cycles > 0 ? core_reset_cycles : MIN_RESET_EDGES;
    @(posedge core_clk);
    #(period_ns * 0.41);
    core_rst_n = 1'b0;
    repeat (hold) @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 1'b1;
    phase_switch = 1'b1;
    first_beats_due = 1'b1;
    $display("core reset of %0d cycles released at %0.3f ns", hold, $realtime);

    repeat (4) @(posedge core_clk);
    #(period_ns * 0.3);
    ring_phase = 1;
    ring_pc = 0;
    ring_wait = 0;
    ring_state = RING_RUN;
  endtask

  function automatic bit pre_phase_settled();
    return out_index[0] == expected[0][0].size() && out_index[1] == expected[0][1].size()
           && ring_op[0][ring_pc] == "E" && ring_outstanding == 0 && !ring_data_pending;
  endfunction

  // Start
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", cases_root)) cases_root = "tests/cases";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.6734;
    verbose = $test$plusargs("verbose");
    random_state = 32'h2545f491 ^ (seed * 32'h9e3779b9);
    if (random_state == 0) random_state = 1;
    junk_state = random_state ^ 32'h6b43a9b5;
    if (junk_state == 0) junk_state = 1;
    for (int index = 0; index < 4; index++) void'(next_random());
    ring_reset_run = test_name == "reset_ring";
    backpressure = test_name == "backpressure";
    stall_before_accept = test_name == "stall_latency";
    edge_run = test_name == "reset_edges";
    if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles)) core_reset_cycles = 0;
    if (!$value$plusargs("ring_reset_cycles=%d", ring_reset_cycles)) ring_reset_cycles = 0;
    if (!$value$plusargs("wrong=%s", wrong_check)) wrong_check = "";
    if (wrong_check != "") $display("the %s check expects a wrong value, as +wrong asks", wrong_check);
    $display("svh_tb: test %s, seed %0d, core period %0.4f ns", test_name, seed, period_ns);
    load_case();
    foreach (count_name[0][index]) begin
      if (count_name[0][index] == "stall_flag_first") begin
        stall_flag_first = count_value[0][index];
        stall_every = 1'b0;
      end
    end
    // Clear every array, since the simulator may start variables at random values
    foreach (flags[which, index]) flags[which][index] = 1'b0;
    for (int lane = 0; lane < 2; lane++) begin
      out_index[lane] = 0;
      pre_words[lane] = 0;
      blocks_seen[lane] = 0;
      stall_edge[lane] = 0;
      block_first[lane] = 1'b1;
      lane_pc[lane] = 0;
      lane_wait[lane] = 0;
      lane_repeats[lane] = 0;
      lane_done[lane] = 1'b0;
      stall_state[lane] = 0;
      stall_armed[lane] = stall_every;
      fault_pending[lane] = 1'b0;
      fault_posted[lane] = 1'b0;
    end
    fork
      run_core_clock();
      run_ring_clock(3.217 + (seed % 5) * 1.113);
      reset_at_start();
    join_none
    if (phased) begin
      if (ring_reset_run) begin
        foreach (ring_op[0][index]) if (ring_op[0][index] inside {"w", "r", "p"}) ring_reset_target++;
        ring_reset_target = ring_reset_target / 4 + 1 + next_random() % (ring_reset_target / 2 + 1);
        fork
          ring_reset_in_traffic();
        join_none
      end else if (edge_run) begin
        reset_target = 1 << 30;
        fork
          core_reset_edges();
        join_none
      end else begin
        reset_target = (expected[0][0].size() + expected[0][1].size()) / 4;
        reset_target += next_random() % (reset_target + 1);
        fork
          core_reset_in_traffic();
        join_none
      end
    end
  end

  // Watchdog
  always @(posedge core_clk) begin
    if (!finished && core_rst_n && core_cycle - last_progress > STALL_CYCLES) begin
      $display("watchdog: no transfer for %0d core cycles", STALL_CYCLES);
      for (int lane = 0; lane < 2; lane++) begin
        $display("  lane %0d: op %0d of %0d (%c), words %0d of %0d",
                 lane, lane_pc[lane], lane_op[phase][lane].size(),
                 current_op(lane),
                 out_index[lane], expected[out_phase][lane].size());
      end
      $display("  ring: op %0d of %0d, %0d answers outstanding", ring_pc, ring_op[ring_phase].size(), ring_outstanding);
      $display("  cmd_tvalid %b cmd_tready %b fill_tvalid %b fill_tready %b out_tvalid %b",
               cmd_tvalid, cmd_tready, fill_tvalid, fill_tready, out_tvalid);
      fail("watchdog expired");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Core port monitor
  always @(posedge core_clk) begin
    bit cmd_handshake;
    bit fill_handshake;
    bit out_handshake;
    core_cycle++;

    // Track the core reset pin
    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges == 1) core_fall_edge = core_cycle;
      if (core_low_edges >= 4) core_reset_acted = 1'b1;
    end else begin
      if (core_low_edges > 0) begin
        assert (core_low_edges >= MIN_RESET_EDGES)
        else begin
          fail($sformatf("core_rst_n was low for %0d core edges, under the minimum pulse of %0d", core_low_edges,
                         MIN_RESET_EDGES));
          $display("BENCH FAIL");
          $error("core reset pulse shorter than the minimum");
        end
        core_release_edge = core_cycle;
        ready_wait_from = core_cycle;
        core_ready_guard = core_cycle + CLEAR_CYCLES;
        if (start_cycle == 0) start_cycle = core_cycle;
      end
      core_low_edges = 0;
      core_high_edges++;
      if (ready_wait_from >= 0 && cmd_tready === 1'b1 && fill_tready === 1'b1) begin
        $display("core ready %0d cycles after the reset release%s", core_cycle - ready_wait_from,
                 scan_release ? " in scan mode" : "");
        // The synchronizers are bypassed in scan mode, so the core leaves its reset earlier
        if (!scan_release) ready_delay_functional = int'(core_cycle - ready_wait_from);
        else if (ready_delay_functional >= 0 && core_cycle - ready_wait_from >= ready_delay_functional)
          fail($sformatf("core ready %0d cycles after a scan-mode release, not sooner than the %0d of a functional one",
                         core_cycle - ready_wait_from, ready_delay_functional));
        ready_wait_from = -1;
      end
    end

    // Check control outputs for unknown values
    if (core_reset_acted && $isunknown({cmd_tready, fill_tready, out_tvalid}))
      fail($sformatf("unknown control output: cmd_tready %b fill_tready %b out_tvalid %b", cmd_tready, fill_tready, out_tvalid));

    cmd_handshake = cmd_tvalid && cmd_tready === 1'b1;
    fill_handshake = fill_tvalid && fill_tready === 1'b1;
    out_handshake = out_tvalid === 1'b1 && out_tready;

    // No transfer may complete while the synchronized core reset is asserted. The ready and valid flops fall at
    // the second or third edge after the pin, and a transfer at that edge still counts, so check from the fourth.
    if (core_low_edges >= 4) begin
      assert (!(cmd_handshake || fill_handshake || out_handshake))
      else begin
        $display("BENCH ERROR at %0.3f ns: transfer during core reset, %0d edges after core_rst_n fell (cmd %b fill %b out %b)",
                 $realtime, core_low_edges, cmd_handshake, fill_handshake, out_handshake);
        $display("BENCH FAIL");
        $error("transfer completed while the synchronized core reset was asserted");
      end
    end

    // Commands and fills wait for the statistics memories to be cleared
    if (core_rst_n && core_cycle <= core_ready_guard && (cmd_handshake || fill_handshake))
      fail($sformatf("%s transfer %0d cycles after the core reset was released, before the memories can be cleared",
                     cmd_handshake ? "command" : "fill", core_cycle - core_release_edge));

    // Beats from the first cycle after a release wait for ready, and are taken at the first edge that has it
    if (first_beats_due && core_release_edge == core_cycle) begin
      first_beats_due = 1'b0;
      first_beats_edge = core_cycle;
      if (!(cmd_tvalid && fill_tvalid)) fail("no command and fill beat at the first core edge after the release");
      else $display("command and fill beats valid from the first core edge after the release");
    end
    if (first_beats_edge >= 0 && (cmd_handshake || fill_handshake || cmd_tready === 1'b1 || fill_tready === 1'b1)) begin
      $display("first beats after the release taken %0d core edges after it: command %b, fill %b",
               core_cycle - first_beats_edge, cmd_handshake, fill_handshake);
      if (!(cmd_handshake && fill_handshake) || wrong_check == "first_beats")
        fail("the command and fill beats waiting since the release were not both taken at the first edge with ready");
      first_beats_edge = -1;
    end

    // A beat 4 without cmd_tlast drops its command, so it must be taken without waiting for the packet, frame or
    // issue conditions of its header. Only the port reset and the clearing of the memories may hold it.
    if (beat_count == 4 && !dropping && cmd_tvalid && !cmd_tlast && core_rst_n && ready_wait_from < 0) begin
      if (cmd_handshake) begin
        unframed_beats++;
        if (unframed_wait > unframed_wait_max) unframed_wait_max = unframed_wait;
        if (unframed_wait >= UNFRAMED_WAIT_CYCLES)
          $display("beat 4 without cmd_tlast taken after %0d cycles", unframed_wait);
        unframed_wait = 0;
      end else begin
        unframed_wait++;
        if (unframed_wait == UNFRAMED_WAIT_CYCLES)
          fail($sformatf("beat 4 without cmd_tlast not taken within %0d cycles (header %h)", unframed_wait, header[62:0]));
      end
    end else begin
      unframed_wait = 0;
    end

    cmd_taken = cmd_handshake;
    fill_taken = fill_handshake;
    if (cmd_handshake || fill_handshake) last_progress = core_cycle;
    if (cmd_handshake) watch_command();
    if (!out_tready) tready_low_edge = core_cycle;

    // Output beat rules, away from the core reset
    if (core_rst_n && core_high_edges > 3 && core_reset_acted) begin
      if (out_tvalid !== |out_tkeep)
        fail($sformatf("out_tvalid %b with out_tkeep %b", out_tvalid, out_tkeep));
      if (out_tkeep[3:0] != 4'h0 && out_tkeep[3:0] != 4'hf || out_tkeep[7:4] != 4'h0 && out_tkeep[7:4] != 4'hf)
        fail($sformatf("partial out_tkeep %b", out_tkeep));
      if (out_tvalid && (out_tkeep[3:0] == 4'h0 && out_tdata[31:0] != 0 || out_tkeep[7:4] == 4'h0 && out_tdata[63:32] != 0))
        fail($sformatf("unkept half not zero: out_tdata %h out_tkeep %b", out_tdata, out_tkeep));
      if (last_valid && !last_ready && (!out_tvalid || out_tdata != last_data || out_tkeep != last_keep))
        fail($sformatf("output beat changed before it was taken: %h/%b to %b %h/%b",
                       last_data, last_keep, out_tvalid, out_tdata, out_tkeep));
    end
    last_valid = out_tvalid === 1'b1 && core_rst_n;
    last_ready = out_tready;
    last_data = out_tdata;
    last_keep = out_tkeep;

    if (out_handshake && core_reset_acted) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (out_tkeep[4 * lane +: 4] == 4'hf) take_word(lane, out_tdata[32 * lane +: 32]);
      end
    end
  end

  // Command framing and acceptance cycles
  function automatic void watch_command();
    bit lane;
    bit pair_ok;
    logic [1:0] seam;
    logic [1:0] camera_a;
    logic [1:0] camera_b;
    if (first_command_edge < 0) first_command_edge = core_cycle;
    if (dropping) begin
      if (cmd_tlast) dropping = 1'b0;
      return;
    end
    if (beat_count == 0) header = cmd_tdata;
    if (cmd_tlast && beat_count < 4) begin
      beat_count = 0;
      framing_seen++;
      return;
    end
    if (beat_count < 4) begin
      beat_count++;
      return;
    end
    beat_count = 0;
    if (!cmd_tlast) begin
      dropping = 1'b1;
      framing_seen++;
      return;
    end
    lane = header[1];
    seam = header[14:13];
    camera_a = header[3:2];
    camera_b = header[5:4];
    pair_ok = camera_a == seam && camera_b == seam + 2'd1 || camera_b == seam && camera_a == seam + 2'd1;
    if (!lane_enable[lane] || header[15] && header[6] && !pair_ok) begin
      framing_seen++;
      if (verbose) $display("command discarded at cycle %0d (lane %0d)", core_cycle, lane);
      return;
    end
    accepted_at[lane].push_back(core_cycle);
    if (verbose) $display("command accepted for lane %0d at cycle %0d", lane, core_cycle);
  endfunction

  function automatic bit mid_block(int lane);
    return out_index[lane] % 256 >= 16 && out_index[lane] % 256 < 192 && out_index[lane] < expected[0][lane].size();
  endfunction

  // Pixel words against the expectation
  function automatic void take_word(int lane, logic [31:0] word);
    int index;
    int latency;
    longint accepted;
    index = out_index[lane];
    last_progress = core_cycle;
    pixels++;
    last_pixel_edge = core_cycle;
    if (index >= expected[out_phase][lane].size()) begin
      fail($sformatf("lane %0d: extra word %h after %0d expected words", lane, word, expected[out_phase][lane].size()));
    end else if (word !== expected[out_phase][lane][index]) begin
      fail($sformatf("lane %0d %s word %0d (block %0d, pixel %0d): expected %h, got %h",
                     lane, phased ? (out_phase == 0 ? "pre-reset" : "post-reset") : "output", index, index / 256,
                     index % 256, expected[out_phase][lane][index], word));
    end
    out_index[lane]++;
    if (out_phase == 0) pre_words[lane]++;

    if (block_first[lane]) begin
      if (accepted_at[lane].size() == 0) begin
        fail($sformatf("lane %0d: block starts with no accepted command", lane));
      end else begin
        accepted = accepted_at[lane].pop_front();
        latency = int'(core_cycle - accepted);
        if (tready_low_edge < accepted) begin
          latency_blocks++;
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
          if (latency != FIRST_PIXEL_CYCLES)
            fail($sformatf("lane %0d block %0d: first pixel %0d cycles after the command, not %0d",
                           lane, blocks_seen[lane], latency, FIRST_PIXEL_CYCLES));
        end else begin
          latency_skipped++;
        end
        if (verbose) $display("lane %0d block %0d: first pixel at cycle %0d, %0d cycles after its command",
                              lane, blocks_seen[lane], core_cycle, latency);
      end
    end
    block_first[lane] = word[31];
    if (word[31]) blocks_seen[lane]++;

    // Reset with both lanes in the middle of a block, so every pipeline stage holds a pixel
    if (phased && !ring_reset_run && out_phase == 0 && !reset_armed
        && pre_words[0] + pre_words[1] >= reset_target && mid_block(0) && mid_block(1)) begin
      reset_armed = 1'b1;
      $display("core reset armed at words %0d and %0d of the lanes' blocks", out_index[0] % 256, out_index[1] % 256);
    end
  endfunction

  // Lane threads and the shared command and fill ports
  function automatic byte current_op(int lane);
    if (lane_done[lane]) return "E";
    return lane_op[phase][lane][lane_pc[lane]];
  endfunction

  function automatic void step_lane(int lane);
    byte op;
    for (int step = 0; step < 64; step++) begin
      if (lane_done[lane]) return;
      if (lane_wait[lane] > 0) begin
        lane_wait[lane]--;
        last_progress = core_cycle;
        return;
      end
      op = lane_op[phase][lane][lane_pc[lane]];
      case (op)
        "S": begin
          flags[phase][lane_number[phase][lane][lane_pc[lane]] % 32] = 1'b1;
          if (stall_before_accept && lane_number[phase][lane][lane_pc[lane]] >= stall_flag_first) stall_armed[lane] = 1'b1;
          lane_pc[lane]++;
        end
        "W": begin
          if (!flags[phase][lane_number[phase][lane][lane_pc[lane]] % 32]) return;
          lane_pc[lane]++;
        end
        "N": begin
          lane_wait[lane] = lane_number[phase][lane][lane_pc[lane]];
          lane_pc[lane]++;
        end
        "X": begin
          if (!step_fault(lane)) return;
          lane_pc[lane]++;
        end
        "E": begin
          lane_done[lane] = 1'b1;
          if (verbose) $display("lane %0d script done at cycle %0d", lane, core_cycle);
          return;
        end
        default: return;
      endcase
    end
  endfunction

  function automatic string fault_place(int target, int address);
    if (target < 16) return $sformatf("statistics memory %0d word %0d", target, address);
    return $sformatf("tile bank %0d of lane %0d slot %0d, word %0d", (target - 16) % 4, (target - 16) / 8,
                     (target - 16) / 4 % 2, address);
  endfunction

  // Corrupt a memory word once it holds what the model expects there, then go on
  function automatic bit step_fault(int lane);
    int number;
    logic [255:0] data;
    number = lane_number[phase][lane][lane_pc[lane]];
    data = lane_data[phase][lane][lane_pc[lane]];
    if (fault_probes == 0) begin
      if (faults_posted++ == 0) fail("memory faults need the probes of tb/svh_memory_faults.sv, which this build lacks");
      return 1'b1;
    end
    if (!fault_posted[lane]) begin
      faults_posted++;
      fault_target[lane] = number / 256;
      fault_address[lane] = number % 256;
      fault_word[lane] = data[127:0];
      fault_mask[lane] = data[255:128];
      if (faults_posted == 1 && wrong_check == "fault") fault_word[lane][0] = !fault_word[lane][0];
      fault_waited[lane] = 0;
      fault_posted[lane] = 1'b1;
      fault_pending[lane] = 1'b1;
      return 1'b0;
    end
    if (fault_pending[lane]) begin
      fault_waited[lane]++;
      if (fault_waited[lane] <= FAULT_WAIT_CYCLES) return 1'b0;
      fail($sformatf("lane %0d: %s holds %h, not the %h that the model expects, after %0d cycles", lane,
                     fault_place(fault_target[lane], fault_address[lane]), fault_seen[lane], fault_word[lane],
                     FAULT_WAIT_CYCLES));
      fault_pending[lane] = 1'b0;
    end else begin
      faults_done++;
      if (verbose) $display("lane %0d: %s matched after %0d cycles and was corrupted by %h", lane,
                            fault_place(fault_target[lane], fault_address[lane]), fault_waited[lane], fault_mask[lane]);
    end
    fault_posted[lane] = 1'b0;
    return 1'b1;
  endfunction

  function automatic void switch_phase();
    phase = 1;
    out_phase = 1;
    cmd_owner = -1;
    fill_owner = -1;
    beat_count = 0;
    dropping = 1'b0;
    lane_enable = 2'b11;
    cmd_taken = 1'b0;
    fill_taken = 1'b0;
    for (int lane = 0; lane < 2; lane++) begin
      lane_pc[lane] = 0;
      lane_wait[lane] = 0;
      lane_repeats[lane] = 0;
      lane_done[lane] = 1'b0;
      stall_state[lane] = 0;
      if (pre_words[lane] < expected[0][lane].size())
        $display("lane %0d: %0d of %0d words before the reset, the rest dropped", lane, pre_words[lane], expected[0][lane].size());
      out_index[lane] = 0;
      blocks_seen[lane] = 0;
      block_first[lane] = 1'b1;
      accepted_at[lane].delete();
    end
    framing_seen = 0;
    reset_done = 1'b1;
  endfunction

  always @(negedge core_clk) begin
    byte op;
    int lane;
    bit owner_continues;
    logic [255:0] idle_lines;
    if (start_cycle > 0 && !finished) begin
      if (phase_switch && phase == 0) switch_phase();
      if (ring_reset_run && reset_done && phase == 0 && lane_done[0] && lane_done[1]) begin
        phase = 1;
        for (int index = 0; index < 2; index++) begin
          lane_pc[index] = 0;
          lane_done[index] = 1'b0;
        end
      end

      // Retire beats taken at the last edge. A port stays with its lane until the unit's last beat.
      // A repeated beat is a whole command each time, and its op retires after the last repeat.
      if (cmd_taken) begin
        lane = cmd_owner;
        if (current_op(lane) == "R") begin
          owner_continues = 1'b0;
          lane_repeats[lane]++;
          if (lane_repeats[lane] >= lane_number[phase][lane][lane_pc[lane]]) begin
            lane_repeats[lane] = 0;
            lane_pc[lane]++;
          end
        end else begin
          owner_continues = !lane_number[phase][lane][lane_pc[lane]][0];
          if (!owner_continues && stall_state[lane] == 2) begin
            if (core_cycle == stall_edge[lane]) stalls_exact++;
            stall_state[lane] = 0;
          end
          lane_pc[lane]++;
        end
        if (!owner_continues) cmd_owner = -1;
        cmd_taken = 1'b0;
      end
      if (fill_taken) begin
        lane = fill_owner;
        owner_continues = !lane_number[phase][lane][lane_pc[lane]][0];
        lane_pc[lane]++;
        if (!owner_continues) fill_owner = -1;
        fill_taken = 1'b0;
      end

      step_lane(0);
      step_lane(1);

      // Give up a port when its lane ends or blocks in the middle of a unit
      if (cmd_owner >= 0 && current_op(cmd_owner) inside {"E", "W", "F", "X"}) cmd_owner = -1;
      if (fill_owner >= 0 && current_op(fill_owner) inside {"E", "W", "C", "R", "X"}) fill_owner = -1;
      if (phased && !ring_reset_run && phase == 0 && !reset_armed && lane_done[0] && lane_done[1]
          && (!edge_run || pre_phase_settled())) reset_armed = 1'b1;

      // Grant free ports in turn
      if (cmd_owner < 0) begin
        for (int turn = 1; turn <= 2; turn++) begin
          lane = (cmd_last_grant + turn) % 2;
          if (cmd_owner < 0 && lane_wait[lane] == 0 && current_op(lane) inside {"C", "R"}) begin
            cmd_owner = lane;
            cmd_last_grant = lane;
          end
        end
      end
      if (fill_owner < 0) begin
        for (int turn = 1; turn <= 2; turn++) begin
          lane = (fill_last_grant + turn) % 2;
          if (fill_owner < 0 && lane_wait[lane] == 0 && current_op(lane) == "F") begin
            fill_owner = lane;
            fill_last_grant = lane;
          end
        end
      end

      // Output ready
      if (backpressure) begin
        if (ready_run == 0) begin
          ready_level = !ready_level;
          if (ready_level) ready_run = 1 + next_random() % ((next_random() % 4 == 0) ? 3 : 48);
          else ready_run = 1 + next_random() % 6;
        end
        ready_run--;
        out_tready <= ready_level;
      end else begin
        out_tready <= 1'b1;
      end

      // Drive the command port, with junk on its lines while it is idle
      idle_lines = junk();
      cmd_tvalid <= 1'b0;
      cmd_tdata <= idle_lines[127:0];
      cmd_tlast <= idle_lines[128];
      if (cmd_owner >= 0 && lane_wait[cmd_owner] == 0 && current_op(cmd_owner) inside {"C", "R"}) begin
        lane = cmd_owner;
        cmd_tdata <= lane_data[phase][lane][lane_pc[lane]][127:0];
        cmd_tlast <= current_op(lane) == "R" || lane_number[phase][lane][lane_pc[lane]][0];
        cmd_tvalid <= 1'b1;
        // Hold the last beat until cmd_tready shows, stall the output in that cycle, then send it.
        if (stall_before_accept && stall_armed[lane] && current_op(lane) == "C"
            && lane_number[phase][lane][lane_pc[lane]][0]) begin
          if (stall_state[lane] == 0) begin
            cmd_tvalid <= 1'b0;
            if (cmd_tready === 1'b1) begin
              out_tready <= 1'b0;
              stall_state[lane] = 1;
              stalls_placed++;
            end
          end else if (stall_state[lane] == 1) begin
            stall_state[lane] = 2;
            stall_armed[lane] = stall_every;
            stall_edge[lane] = core_cycle + 1;
          end
        end
      end

      // Drive the fill port, with junk on its lines while it is idle
      idle_lines = junk();
      fill_tvalid <= 1'b0;
      fill_tdata <= idle_lines;
      fill_tlast <= idle_lines[129];
      if (fill_owner >= 0 && lane_wait[fill_owner] == 0 && current_op(fill_owner) == "F") begin
        lane = fill_owner;
        fill_tdata <= lane_data[phase][lane][lane_pc[lane]];
        fill_tlast <= lane_number[phase][lane][lane_pc[lane]][0];
        fill_tvalid <= 1'b1;
      end
    end
  end

  // Ring words leaving the node
  always @(posedge ring_clk) begin
    int due;
    ring_cycle++;
    if (!ring_rst_n) begin
      ring_low_edges++;
      ring_high_edges = 0;
      if (ring_low_edges >= 4) ring_reset_acted = 1'b1;
    end else begin
      if (ring_low_edges > 0) begin
        assert (ring_low_edges >= MIN_RESET_EDGES)
        else begin
          fail($sformatf("ring_rst_n was low for %0d ring edges, under the minimum pulse of %0d", ring_low_edges,
                         MIN_RESET_EDGES));
          $display("BENCH FAIL");
          $error("ring reset pulse shorter than the minimum");
        end
        ring_release_edge = ring_cycle;
      end
      ring_low_edges = 0;
      ring_high_edges++;
    end
    if (ring_reset_acted && $isunknown(ring_out_valid)) fail("ring_out_valid unknown");
    if (ring_low_edges >= 4 && ring_out_valid === 1'b1)
      fail($sformatf("ring word leaves the node %0d edges into the ring reset", ring_low_edges));
    if (!core_rst_n) refusal_until = ring_cycle + REFUSAL_RING_CYCLES;

    if (ring_ignore) begin
      passing_word.delete();
      passing_edge.delete();
      passing_request.delete();
      passing_is_data.delete();
      foreach (request_answered[id]) request_answered[id] = 1'b1;
      ring_outstanding = 0;
    end else if (ring_rst_n && ring_high_edges > 3) begin
      if (ring_out_valid === 1'b1) begin
        last_progress = core_cycle;
        if (passing_word.size() == 0) fail($sformatf("unexpected ring word %h", ring_out_data));
        else check_ring_word();
      end else if (passing_edge.size() > 0 && passing_edge[0] + RING_DELAY <= ring_cycle) begin
        fail($sformatf("ring word %h sent at ring cycle %0d did not come back", passing_word[0], passing_edge[0]));
        drop_passing();
      end
    end

    // Record the word sampled at this edge. Words sent while the node leaves its reset are dropped.
    if (ring_in_valid && ring_rst_n && drive_request != -2) begin
      if (first_ring_word_due) begin
        first_ring_word_due = 1'b0;
        due = wrong_check == "first_ring" ? 5 : 4;
        if (ring_cycle - ring_release_edge + 1 != due)
          fail($sformatf("first ring request after the release sent at ring edge %0d after it, not %0d",
                         ring_cycle - ring_release_edge + 1, due));
        else
          $display("first ring request after the ring reset sent at ring edge %0d after the release", due);
      end
      if (drive_is_data && drive_request >= 0) begin
        request_launch_edge[drive_request] = ring_cycle + 1;
        launch_waiting.push_back(drive_request);
      end
      passing_word.push_back(ring_in_data);
      passing_edge.push_back(ring_cycle);
      passing_request.push_back(drive_request);
      passing_is_data.push_back(drive_is_data);
    end
  end

  // Count the core edges up to the ring edge at which a request opens its channel, a core edge at the same
  // instant included, because the core's first request flop samples the old level there.
  always @(posedge ring_clk) begin
    #0.001;
    while (launch_waiting.size() > 0 && request_launch_edge[launch_waiting[0]] <= ring_cycle) begin
      request_launch_core[launch_waiting[0]] = core_cycle;
      void'(launch_waiting.pop_front());
    end
  end

  function automatic void drop_passing();
    void'(passing_word.pop_front());
    void'(passing_edge.pop_front());
    void'(passing_request.pop_front());
    void'(passing_is_data.pop_front());
  endfunction

  function automatic void check_ring_word();
    int id;
    logic [31:0] sent;
    logic [31:0] want;
    longint delay;
    bit is_data;
    sent = passing_word[0];
    id = passing_request[0];
    is_data = passing_is_data[0];
    delay = ring_cycle - passing_edge[0];
    drop_passing();
    if (delay != RING_DELAY)
      fail($sformatf("ring word %h came back after %0d ring cycles, not %0d", sent, delay, RING_DELAY));
    if (id < 0) begin
      if (ring_out_data !== sent) fail($sformatf("passing ring word %h came back as %h", sent, ring_out_data));
      return;
    end
    if (!is_data) begin
      answer_status = ring_out_data[23:22];
      request_status[id] = answer_status;
      if (request_op[id] == "q") begin
        if (answer_status != 2'd1)
          fail($sformatf("ring read during the core reset answered with status %0d, not 1 (core not available)", answer_status));
        else
          $display("ring read during the core reset refused at %0.3f ns", $realtime);
        return;
      end
      want = sent | 32'h0100_0000;
      want[23:22] = ring_out_data[23:22];
      if (ring_out_data !== want)
        fail($sformatf("ring answer header %h for request %h (%c %h), expected %h with a status",
                       ring_out_data, sent, request_op[id], {sent[9:2], 2'b00}, want));
      request_status[id] = answer_status;
      if (request_op[id] == "e") return;
      if (answer_status == 2'd1 && ring_cycle <= refusal_until) begin
        ring_refused++;
        if (request_op[id] != "p" && request_pc[id] >= 0 && request_phase[id] == ring_phase) retry_pc = request_pc[id];
        $display("ring %c %h: core not available at %0.3f ns", request_op[id], {sent[9:2], 2'b00}, $realtime);
      end else if (answer_status != 2'd0) begin
        fail($sformatf("ring %c %h answered with status %0d", request_op[id], {sent[9:2], 2'b00}, answer_status));
      end
      return;
    end
    request_answered[id] = 1'b1;
    ring_outstanding--;
    if (request_op[id] == "e") begin
      check_edge_probe(id, ring_out_data);
      return;
    end
    if (request_status[id] != 2'd0) return;
    case (request_op[id])
      "w": begin
        if (ring_out_data !== request_data[id])
          fail($sformatf("ring write %h: answer data %h, expected %h", {request_header[id][9:2], 2'b00}, ring_out_data, request_data[id]));
        if ({request_header[id][9:2], 2'b00} == CONTROL_ADDRESS) lane_enable = request_data[id][2:1];
      end
      "r": begin
        if ((ring_out_data & request_mask[id]) !== request_data[id])
          fail($sformatf("ring read %h: got %h, expected %h under mask %h",
                         {request_header[id][9:2], 2'b00}, ring_out_data, request_data[id], request_mask[id]));
      end
      default: request_matched[id] = (ring_out_data & request_mask[id]) === request_data[id];
    endcase
    if (verbose) $display("ring %c %h answered %h", request_op[id], {request_header[id][9:2], 2'b00}, ring_out_data);
  endfunction

  // The core serves a request whose synchronized level rises at or after the first core edge out of reset (E4,
  // the fourth edge after the pin rises), and refuses one that is already high there.
  function automatic void check_edge_probe(int id, logic [31:0] data);
    int margin;
    bit served;
    bit released;
    string when;
    string outcome;
    served = request_status[id] == 2'd0;
    released = core_release_edge > core_fall_edge;
    margin = int'(request_launch_core[id] + 2 - (core_release_edge + 3));
    if (released) begin
      edge_margin_seen[margin] = 1'b1;
      if (margin < edge_margin_low) edge_margin_low = margin;
      if (margin > edge_margin_high) edge_margin_high = margin;
    end
    if (served) edge_probes_done++;
    else edge_probes_refused++;
    when = released ? $sformatf("at E4%s%0d", margin < 0 ? "-" : "+", margin < 0 ? -margin : margin) : "with the pin low";
    outcome = served ? "done" : "refused";
    $display("ring read at the end of a core reset: synchronized request %s, %s", when, outcome);
    if (served != (released && margin >= (wrong_check == "edge" ? 1 : 0))) fail($sformatf("ring read with its synchronized request %s %s", when, outcome));
    if (served && data !== ID_VALUE) fail($sformatf("ring read of ID at the end of a core reset returned %h", data));
    if (!served && data !== 32'd0) fail($sformatf("refused ring read returned %h, not zero", data));
  endfunction

  // Ring thread
  function automatic int issue_request(byte op, int address, logic [31:0] value, logic [31:0] mask, int pc);
    int id;
    logic [31:0] word;
    id = request_op.size();
    word = '0;
    word[31:26] = 6'(NODE_ID);
    word[25] = op == "w";
    word[21:10] = 12'(id * 37 + 5);
    word[9:2] = address[9:2];
    word[1:0] = 2'(id);
    request_op.push_back(op);
    request_pc.push_back(pc);
    request_phase.push_back(ring_phase);
    request_header.push_back(word);
    request_data.push_back(value);
    request_mask.push_back(mask);
    request_status.push_back(2'd0);
    request_answered.push_back(1'b0);
    request_matched.push_back(1'b0);
    request_launch_edge.push_back(-1);
    request_launch_core.push_back(-1);
    ring_outstanding++;
    ring_requests++;
    ring_issued_in_phase++;
    ring_in_valid <= 1'b1;
    ring_in_data <= word;
    drive_request = id;
    drive_is_data = 1'b0;
    data_request = id;
    ring_data_pending = 1'b1;
    ring_data_word = op == "w" ? value : 32'(id * 32'h01010101);
    if (ring_reset_run && ring_phase == 0 && ring_issued_in_phase == ring_reset_target) stop_pre_ring();
    return id;
  endfunction

  // Stop the script before a ring reset, and give its lanes the flags that it would still set.
  function automatic void stop_pre_ring();
    reset_armed = 1'b1;
    pre_ring_stopped = 1'b1;
    for (int index = ring_pc; index < ring_op[0].size(); index++)
      if (ring_op[0][index] == "S") flags[0][ring_number[0][index] % 32] = 1'b1;
  endfunction

  function automatic bit send_pending_data();
    if (!ring_data_pending) return 1'b0;
    ring_in_valid <= 1'b1;
    ring_in_data <= ring_data_word;
    drive_request = data_request;
    drive_is_data = 1'b1;
    ring_data_pending = 1'b0;
    return 1'b1;
  endfunction

  function automatic void step_ring();
    byte op;
    int id;
    bit refusing;
    if (send_pending_data()) return;
    ring_in_valid <= 1'b0;
    refusing = ring_cycle <= refusal_until;
    if (ring_wait > 0) begin
      ring_wait--;
      return;
    end
    case (ring_state)
      RING_RUN: begin
        for (int step = 0; step < 16; step++) begin
          op = ring_op[ring_phase][ring_pc];
          // Retry an access that the core refused while it left its reset.
          if (refusing && ring_outstanding > 0) return;
          if (retry_pc >= 0 && ring_outstanding == 0) begin
            ring_pc = retry_pc;
            retry_pc = -1;
            ring_wait = 3;
            return;
          end
          case (op)
            "w", "r": begin
              id = issue_request(op, ring_address[ring_phase][ring_pc], ring_value[ring_phase][ring_pc],
                                 ring_mask[ring_phase][ring_pc], ring_pc);
              ring_pc++;
              return;
            end
            "p": begin
              poll_request = issue_request("p", ring_address[ring_phase][ring_pc], ring_value[ring_phase][ring_pc],
                                           ring_mask[ring_phase][ring_pc], -1);
              poll_deadline = ring_cycle + ring_number[ring_phase][ring_pc];
              ring_state = RING_POLL;
              return;
            end
            "S": begin
              if (ring_outstanding > 0) return;
              flags[ring_phase][ring_number[ring_phase][ring_pc] % 32] = 1'b1;
              ring_pc++;
            end
            "W": begin
              if (!flags[ring_phase][ring_number[ring_phase][ring_pc] % 32]) return;
              ring_pc++;
            end
            "N": begin
              ring_wait = ring_number[ring_phase][ring_pc];
              ring_pc++;
              return;
            end
            default: begin
              if (ring_outstanding > 0) return;
              if (phased && ring_phase == 0) begin
                if (ring_reset_run && !reset_armed) stop_pre_ring();
                return;
              end
              probes_left = 2;
              ring_state = RING_PROBE;
              return;
            end
          endcase
        end
      end
      RING_POLL: begin
        if (!request_answered[poll_request]) return;
        if (request_status[poll_request] == 2'd0 && request_matched[poll_request]) begin
          ring_pc++;
          ring_state = RING_RUN;
        end else if (ring_cycle > poll_deadline) begin
          fail($sformatf("poll of %h for %h under mask %h timed out", {request_header[poll_request][9:2], 2'b00},
                         request_data[poll_request], request_mask[poll_request]));
          ring_pc++;
          ring_state = RING_RUN;
        end else begin
          poll_request = issue_request("p", ring_address[ring_phase][ring_pc], ring_value[ring_phase][ring_pc],
                                       ring_mask[ring_phase][ring_pc], -1);
          ring_wait = 0;
        end
      end
      RING_PROBE: begin
        // Send a packet for another node and an answer of this node: both pass unchanged.
        if (probes_left == 0) begin
          if (passing_word.size() == 0) ring_state = RING_DONE;
          return;
        end
        ring_in_valid <= 1'b1;
        ring_in_data <= probes_left == 2 ? 32'h08a5_5a04 : 32'h0540_3c0c;
        drive_request = -1;
        drive_is_data = 1'b0;
        data_request = -1;
        ring_data_pending = 1'b1;
        ring_data_word = probes_left == 2 ? 32'h1234_5678 : 32'h9abc_def0;
        probes_left--;
      end
      default: ;
    endcase
  endfunction

  always @(negedge ring_clk) begin
    ring_in_data <= 32'(junk());
    if (ring_start && ring_rst_n && !ring_ignore && !finished) begin
      if (refusal_probe && !ring_data_pending) begin
        probe_id = issue_request("q", 0, '0, '0, -1);
        refusal_probe = 1'b0;
      end else if (ring_phase == 0 && pre_ring_stopped) begin
        if (send_pending_data()) begin
        end else if (edge_probe_request) begin
          edge_probe_id = issue_request("e", 0, ID_VALUE, '1, -1);
          edge_probe_driven = $realtime;
          edge_probe_request = 1'b0;
        end else begin
          ring_in_valid <= 1'b0;
        end
      end else begin
        step_ring();
      end
    end else if (early_ring_words > 0) begin
      // A write of zero to CONTROL, which would disable both lanes if the node took it
      ring_in_valid <= 1'b1;
      ring_in_data <= early_ring_words == 2 ? {6'(NODE_ID), 1'b1, 15'd0, CONTROL_ADDRESS[9:2], 2'b00} : 32'd0;
      drive_request = -2;
      drive_is_data = early_ring_words == 1;
      early_ring_words--;
    end else begin
      ring_in_valid <= 1'b0;
      ring_data_pending = 1'b0;
    end
  end

  // End of run
  always @(posedge core_clk) begin
    static longint done_since = -1;
    bit scripts_done;
    bit words_done;
    if (!finished && start_cycle > 0) begin
      scripts_done = lane_done[0] && lane_done[1] && ring_state == RING_DONE && cmd_owner < 0 && fill_owner < 0
                     && (!phased || phase == 1 || ring_reset_run) && (!phased || reset_done);
      words_done = out_index[0] == expected[out_phase][0].size() && out_index[1] == expected[out_phase][1].size();
      if (!scripts_done) begin
        done_since = -1;
      end else begin
        if (done_since < 0) done_since = core_cycle;
        if (words_done && core_cycle - last_progress > SETTLE_CYCLES) finish_run();
        else if (!words_done && core_cycle - done_since > DRAIN_CYCLES) begin
          for (int lane = 0; lane < 2; lane++) begin
            if (out_index[lane] != expected[out_phase][lane].size())
              fail($sformatf("lane %0d: %0d of %0d words arrived", lane, out_index[lane], expected[out_phase][lane].size()));
          end
          finish_run();
        end
      end
    end
  end

  function automatic void finish_run();
    real seconds;
    finished = 1'b1;
    // Check the counts that the case states. Pre-reset counts add up only across a ring reset.
    for (int which = phased ? 1 : 0; which < (phased ? 2 : 1); which++) begin
      foreach (count_name[which][index]) begin
        string name;
        int lane;
        int wanted;
        name = count_name[which][index];
        lane = name.substr(name.len() - 1, name.len() - 1) == "1" ? 1 : 0;
        wanted = count_value[which][index];
        if (ring_reset_run && name.substr(0, 4) inside {"block", "words", "pixel", "frami"})
          foreach (count_name[0][other]) if (count_name[0][other] == name) wanted += count_value[0][other];
        if (name == "blocks_lane0" || name == "blocks_lane1") begin
          if (blocks_seen[lane] != wanted)
            fail($sformatf("%s: %0d blocks seen, expected %0d", name, blocks_seen[lane], wanted));
        end else if (name == "words_lane0" || name == "words_lane1" || name == "pixels_lane0" || name == "pixels_lane1") begin
          if (out_index[lane] != wanted)
            fail($sformatf("%s: %0d words seen, expected %0d", name, out_index[lane], wanted));
        end else if (name == "first_pixel_cycles") begin
          if (latency_blocks > 0 && (latency_min != wanted || latency_max != wanted))
            fail($sformatf("first pixel after %0d to %0d cycles, expected %0d", latency_min, latency_max, wanted));
        end else if (name == "framing_errors") begin
          if (framing_seen != wanted)
            fail($sformatf("%0d commands discarded at the port, expected %0d", framing_seen, wanted));
        end else if (name == "memory_faults") begin
          if (faults_done != wanted)
            fail($sformatf("%0d memory faults placed, expected %0d", faults_done, wanted));
        end
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (accepted_at[lane].size() != 0)
        fail($sformatf("lane %0d: %0d accepted commands gave no block", lane, accepted_at[lane].size()));
    end
    if (faults_posted > 0) $display("%0d memory faults placed", faults_done);
    if (unframed_beats > 0)
      $display("%0d beats 4 without cmd_tlast taken, longest wait for cmd_tready %0d cycles", unframed_beats, unframed_wait_max);
    if (edge_run) begin
      $display("ring reads at the end of a core reset: %0d done, %0d refused, synchronized requests from E4%0d to E4+%0d",
               edge_probes_done, edge_probes_refused, edge_margin_low, edge_margin_high);
      if (!(edge_margin_seen.exists(-1) && edge_margin_seen.exists(0)))
        fail("no ring read had its synchronized request rise at E3 and at E4");
    end
    if (stall_before_accept) begin
      $display("output stalls before a command's last beat: %0d placed, %0d right before its acceptance", stalls_placed, stalls_exact);
      if (stalls_exact == 0) fail("no output stall fell in the cycle before a command's acceptance");
    end
    $display("lane 0: %0d words in %0d blocks, lane 1: %0d words in %0d blocks",
             out_index[0], blocks_seen[0], out_index[1], blocks_seen[1]);
    $display("%0d blocks timed with the output ready, %0d skipped for back-pressure, %0d commands discarded",
             latency_blocks, latency_skipped, framing_seen);
    $display("%0d ring requests, %0d refused while the core left its reset", ring_requests, ring_refused);
    if (latency_blocks > 0) begin
      $display("FIGURE first_pixel_cycles_max %0d", latency_max);
      $display("FIGURE first_pixel_cycles_min %0d", latency_min);
    end
    if (pixels > 0 && first_command_edge >= 0 && last_pixel_edge > first_command_edge) begin
      seconds = real'(last_pixel_edge - first_command_edge + 1) * period_ns;
      $display("FIGURE gpixels_per_s %0.4f", real'(pixels) / seconds);
    end
    $display("FIGURE cycles %0d", core_cycle - start_cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  // Time limit
  initial begin
    #2000000;
    $display("time limit reached");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
