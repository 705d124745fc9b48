// Memory clock gate checks
`timescale 1ns/1ps

package svh_gate_record;

  localparam int TARGETS = 32;
  localparam int FIRST_BANK = 16;
  localparam int ERROR_LIMIT = 10;

  // Blocks whose reads are at most four idle cycles apart, the fewest that a lane allows
  localparam int BACK_TO_BACK_GAP = 5;

  // Edges after a lane's first command of a new frame in which a write to the old memory counts as at the swap
  localparam int SWAP_WINDOW = 32;

  // Core edges from the pin's fall up to the one at which the logic reset acts
  localparam int RESET_EDGES = 4;

  // Cases that the run named beside each must show
  typedef enum int {
    READ_AFTER_IDLE,
    FILL_DURING_READ,
    CAMERA_SWITCH,
    FRAME_SWAP_ACCESS,
    RESET_IN_BLOCK,
    SCAN_SHIFT,
    CASES
  } gate_case_t;

  string case_name [CASES] = '{
    "read in the first cycle after the bank was idle",
    "fill write and read of one bank in one cycle",
    "back-to-back blocks switching between one and two cameras",
    "statistics memory access at the frame swap",
    "reset asserted in mid-block",
    "scan shift with every memory clock gate forced open"
  };

  string case_run [CASES] = '{"workload", "tail_alias", "workload", "seam_swap", "reset_core", "frames"};

  int case_count [CASES];

  // What each macro did at the last core edge, written after it by the macro's own check
  bit present [TARGETS];
  string place [TARGETS];
  bit read_access [TARGETS];
  bit write_access [TARGETS];
  bit opened [TARGETS];
  bit any_edge [TARGETS];
  int read_address [TARGETS];
  int write_address [TARGETS];

  // Totals over the run
  longint read_cycles [TARGETS];
  longint write_cycles [TARGETS];
  longint read_clock_edges [TARGETS];
  longint write_clock_edges [TARGETS];
  longint core_edges = 0;
  longint pin_edges_judged = 0;
  longint captures_checked = 0;
  longint loads_checked = 0;
  int slot_checks = 0;
  int stats_checks = 0;
  int failures = 0;

  function automatic int digit_after(string text, string key);
    for (int start = 0; start + key.len() < text.len(); start++)
      if (text.substr(start, start + key.len() - 1) == key) return text.getc(start + key.len()) - "0";
    return -1;
  endfunction

  // Instance path of a check's macro, below the design and above the check's own instance
  function automatic string macro_path(string check_path);
    int first;
    int last;
    first = 0;
    last = check_path.len() - 1;
    for (int index = 0; index + 3 < check_path.len(); index++)
      if (check_path.substr(index, index + 3) == "dut.") first = index + 4;
    for (int index = 0; index + 12 < check_path.len(); index++)
      if (check_path.substr(index, index + 12) == ".u_gate_check") last = index - 1;
    return check_path.substr(first, last);
  endfunction

  function automatic void fail(string text);
    failures++;
    $display("gate check FAIL: %s", text);
    $error("%s", text);
    if (failures >= ERROR_LIMIT) begin
      $display("%0d gate check failures, stopping", failures);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // One clock pin at one edge against the enable that its gate latched before the edge
  function automatic void judge_pin(int target, string pin, int rises, logic enabled);
    pin_edges_judged++;
    if (rises > 1)
      fail($sformatf("%s %s clock rose %0d times at core edge %0d", place[target], pin, rises, core_edges));
    else if (rises == 1 && !enabled)
      fail($sformatf("%s %s clock rose while its enable was low, at core edge %0d", place[target], pin, core_edges));
    else if (rises == 0 && enabled)
      fail($sformatf("%s %s clock did not rise although its enable was set, at core edge %0d", place[target], pin,
                     core_edges));
  endfunction

endpackage

// Tile bank macro: both clock pins, and the accesses for the duty figures
module svh_bank_gate_check (
    input wire       read_clock,
    input wire       write_clock,
    input wire       read_enable,
    input wire       write_enable,
    input wire [6:0] read_address,
    input wire [6:0] write_address
);

  import svh_gate_record::*;

  int target;
  int read_rises = 0;
  int write_rises = 0;
  int read_counted = 0;
  int write_counted = 0;
  logic read_latched;
  logic write_latched;
  logic scan_latched;
  logic [6:0] read_address_latched;
  logic [6:0] write_address_latched;
  bit sampled = 1'b0;

  initial begin
    string path;
    path = $sformatf("%m");
    target = FIRST_BANK + 8 * digit_after(path, "g_lane[") + 4 * digit_after(path, "g_slot[")
             + digit_after(path, "g_bank[");
    present[target] = 1'b1;
    place[target] = macro_path(path);
  end

  always @(posedge read_clock) read_rises++;
  always @(posedge write_clock) write_rises++;

  // Judge the edge just passed, then take the enables that the gates latch for the next one
  always @(negedge svh_tb.core_clk) begin
    int read_count;
    int write_count;
    read_count = read_rises - read_counted;
    write_count = write_rises - write_counted;
    read_counted = read_rises;
    write_counted = write_rises;
    read_clock_edges[target] += read_count;
    write_clock_edges[target] += write_count;

    if (sampled && !$isunknown({read_latched, write_latched, scan_latched})) begin
      judge_pin(target, "read", read_count, read_latched | scan_latched);
      judge_pin(target, "write", write_count, write_latched | scan_latched);
    end

    svh_gate_record::read_access[target] = sampled && read_latched === 1'b1 && read_count > 0;
    svh_gate_record::write_access[target] = sampled && write_latched === 1'b1 && write_count > 0;
    svh_gate_record::read_address[target] = read_address_latched;
    svh_gate_record::write_address[target] = write_address_latched;
    opened[target] = read_count > 0 && write_count > 0;
    any_edge[target] = read_count > 0 || write_count > 0;
    if (svh_gate_record::read_access[target]) read_cycles[target]++;
    if (svh_gate_record::write_access[target]) write_cycles[target]++;

    read_latched = read_enable;
    write_latched = write_enable;
    read_address_latched = read_address;
    write_address_latched = write_address;
    scan_latched = svh_tb.dut.scan_en;
    sampled = 1'b1;
  end

endmodule

// Statistics memory macro: one clock pin under the chip enable
module svh_ram_gate_check (
    input wire       clock,
    input wire       chip_enable,
    input wire       write_enable,
    input wire [7:0] address
);

  import svh_gate_record::*;

  int target;
  int rises = 0;
  int counted = 0;
  logic enable_latched;
  logic write_latched;
  logic scan_latched;
  logic [7:0] address_latched;
  bit sampled = 1'b0;

  initial begin
    string path;
    path = $sformatf("%m");
    target = digit_after(path, "u_ram_");
    present[target] = 1'b1;
    place[target] = macro_path(path);
  end

  always @(posedge clock) rises++;

  always @(negedge svh_tb.core_clk) begin
    int count;
    count = rises - counted;
    counted = rises;
    read_clock_edges[target] += count;

    if (sampled && !$isunknown({enable_latched, scan_latched}))
      judge_pin(target, "chip", count, enable_latched | scan_latched);

    svh_gate_record::read_access[target] = sampled && enable_latched === 1'b1 && write_latched === 1'b0 && count > 0;
    svh_gate_record::write_access[target] = sampled && enable_latched === 1'b1 && write_latched === 1'b1 && count > 0;
    svh_gate_record::read_address[target] = address_latched;
    svh_gate_record::write_address[target] = address_latched;
    opened[target] = count > 0;
    any_edge[target] = count > 0;
    if (svh_gate_record::read_access[target]) read_cycles[target]++;
    if (svh_gate_record::write_access[target]) write_cycles[target]++;

    enable_latched = chip_enable;
    write_latched = write_enable;
    address_latched = address;
    scan_latched = svh_tb.dut.scan_en;
    sampled = 1'b1;
  end

endmodule

// Tap register of a camera slot: every tap comes from a bank read at the edge before
module svh_slot_read_check (
    input wire        sample_valid,
    input wire [31:0] tap_select,
    input wire [3:0]  read_enable
);

  import svh_gate_record::*;

  localparam int TAPS = 4;
  localparam int SOURCES = 8;

  int first_target;
  logic valid_before;
  logic [31:0] select_before;
  logic [3:0] enable_latched;
  logic [3:0] enable_at_edge;
  longint edge_before;

  initial begin
    string path;
    path = $sformatf("%m");
    first_target = FIRST_BANK + 8 * digit_after(path, "g_lane[") + 4 * digit_after(path, "g_slot[");
    slot_checks++;
  end

  always @(negedge svh_tb.core_clk) begin
    valid_before = sample_valid;
    select_before = tap_select;
    enable_at_edge = enable_latched;
    enable_latched = read_enable;
    edge_before = core_edges;
  end

  // The taps take the sample at this edge, from the read data of the edge before
  always @(posedge svh_tb.core_clk) begin
    if (valid_before === 1'b1) begin
      captures_checked++;
      for (int tap = 0; tap < TAPS; tap++) begin
        logic [SOURCES-1:0] select;
        int source;
        select = select_before[SOURCES*tap +: SOURCES];
        source = -1;
        for (int index = 0; index < SOURCES; index++)
          if (select[index] === 1'b1) source = index;
        if ($countones(select) != 1 || $isunknown(select))
          fail($sformatf("tap %0d of the slot with %s has select %b at core edge %0d, not one bank half", tap,
                         place[first_target], select, edge_before + 1));
        else if (enable_at_edge[source / 2] !== 1'b1 || !svh_gate_record::read_access[first_target + source / 2])
          fail($sformatf("tap %0d took %s at core edge %0d, which was not read at the edge before", tap,
                         place[first_target + source / 2], edge_before + 1));
      end
    end
  end

endmodule

// Raw word register of the statistics path: loaded only from a memory read at the edge before
module svh_stats_read_check (
    input wire read_valid,
    input wire read_ram
);

  import svh_gate_record::*;

  logic valid_before;
  logic ram_before;
  longint edge_before;

  initial stats_checks++;

  always @(negedge svh_tb.core_clk) begin
    valid_before = read_valid;
    ram_before = read_ram;
    edge_before = core_edges;
  end

  always @(posedge svh_tb.core_clk) begin
    if (valid_before === 1'b1) begin
      loads_checked++;
      if ($isunknown(ram_before) || !svh_gate_record::read_access[ram_before])
        fail($sformatf("raw word loaded from statistics memory %b at core edge %0d, which had no read at the edge before",
                       ram_before, edge_before + 1));
    end
  end

endmodule

// Cases, the scan shift window and the report at the end of the run
module svh_gate_cases;

  import svh_gate_record::*;

  localparam int LANES = 2;
  localparam int SCAN_FIRST_EDGE = 2;
  localparam int SCAN_EDGES = 8;

  string run_name;
  bit scan_run;
  logic scan_latched;
  logic scan_at_edge;
  int pin_low_edges = 0;
  int pin_low_at_edge = 0;
  bit previous_read [TARGETS];
  bit slot_reading [LANES];
  longint last_two_camera [LANES] = '{-1000, -1000};
  longint last_one_camera [LANES] = '{-1000, -1000};
  int camera_starts [LANES] = '{0, 0};
  int camera_stops [LANES] = '{0, 0};
  int lane_parity [LANES] = '{-1, -1};
  longint swap_edge [LANES] = '{-1000, -1000};
  int swap_old [LANES];
  int same_word = 0;
  int beat_before = 0;
  int framing_before = 0;

  initial begin
    if (!$value$plusargs("test=%s", run_name)) run_name = "workload";
    scan_run = run_name == case_run[SCAN_SHIFT];
  end

  // Open every clock gate as scan shift does, while the core pin still holds the reset
  // The design's scan flops come with layout, so in RTL the test enables of the clock gates are all that
  // scan_en reaches. The bench's own port variables are driven, since a simulator may keep a released force
  // on a port. The window ends before the bench releases the reset, so the run goes on as written.
  initial begin
    if (scan_run) begin
      repeat (SCAN_FIRST_EDGE) @(posedge svh_tb.core_clk);
      #(svh_tb.period_ns * 0.3);
      svh_tb.scan_mode = 1'b1;
      svh_tb.scan_en = 1'b1;
      $display("gate check: scan_en and scan_mode set at %0.3f ns", $realtime);
      repeat (SCAN_EDGES) @(posedge svh_tb.core_clk);
      #(svh_tb.period_ns * 0.3);
      svh_tb.scan_en = 1'b0;
      svh_tb.scan_mode = 1'b0;
      $display("gate check: scan_en and scan_mode cleared at %0.3f ns", $realtime);
    end
  end

  always @(negedge svh_tb.core_clk) begin
    scan_at_edge = scan_latched;
    scan_latched = svh_tb.dut.scan_en;
  end

  always @(posedge svh_tb.core_clk) begin
    longint edge_number;
    bit all_open;
    bit any_clock;

    core_edges++;
    edge_number = core_edges - 1;

    // Count the edges with the core pin low, for the edge that the records below describe
    pin_low_at_edge = pin_low_edges;
    pin_low_edges = svh_tb.core_rst_n === 1'b0 ? pin_low_edges + 1 : 0;

    // Reads and fill writes of each bank, from the first release of the core reset on
    for (int target = FIRST_BANK; target < TARGETS; target++) begin
      if (!present[target] || svh_tb.start_cycle == 0) continue;
      if (read_access[target] && !previous_read[target]) case_count[READ_AFTER_IDLE]++;
      if (read_access[target] && write_access[target]) begin
        case_count[FILL_DURING_READ]++;
        if (svh_gate_record::read_address[target] == svh_gate_record::write_address[target]) same_word++;
      end
      previous_read[target] = read_access[target];
    end

    // Slot 1 starting or stopping its reads between back-to-back blocks of a lane
    for (int lane = 0; lane < LANES; lane++) begin
      bit first_slot;
      bit second_slot;
      first_slot = 1'b0;
      second_slot = 1'b0;
      for (int bank = 0; bank < 4; bank++) begin
        first_slot |= read_access[FIRST_BANK + 8 * lane + bank];
        second_slot |= read_access[FIRST_BANK + 8 * lane + 4 + bank];
      end
      if (first_slot && !slot_reading[lane] && svh_tb.start_cycle > 0) begin
        if (second_slot && last_one_camera[lane] > last_two_camera[lane]
            && edge_number - last_one_camera[lane] <= BACK_TO_BACK_GAP) begin
          camera_starts[lane]++;
        end
        if (!second_slot && last_two_camera[lane] > last_one_camera[lane]
            && edge_number - last_two_camera[lane] <= BACK_TO_BACK_GAP) begin
          camera_stops[lane]++;
        end
      end
      if (first_slot && second_slot) last_two_camera[lane] = edge_number;
      if (first_slot && !second_slot) last_one_camera[lane] = edge_number;
      slot_reading[lane] = first_slot;
    end
    if (camera_starts[0] + camera_starts[1] > 0 && camera_stops[0] + camera_stops[1] > 0)
      case_count[CAMERA_SWITCH] = camera_starts[0] + camera_starts[1] + camera_stops[0] + camera_stops[1];

    // Write of the old frame's statistics memory after a lane has moved to the new frame
    for (int lane = 0; lane < LANES; lane++) begin
      if (swap_edge[lane] < edge_number && edge_number - swap_edge[lane] <= SWAP_WINDOW
          && write_access[swap_old[lane]]) begin
        case_count[FRAME_SWAP_ACCESS]++;
      end
    end

    // Macro clocks at the edges in which a core reset in traffic reaches the logic
    any_clock = 1'b0;
    all_open = 1'b1;
    for (int target = 0; target < TARGETS; target++) begin
      if (!present[target]) continue;
      any_clock |= any_edge[target];
      all_open &= opened[target];
    end
    if (svh_tb.start_cycle > 0 && pin_low_at_edge >= 1 && pin_low_at_edge <= RESET_EDGES && any_clock)
      case_count[RESET_IN_BLOCK]++;

    // Every macro clock open in a shift cycle
    if (scan_at_edge === 1'b1 && all_open) case_count[SCAN_SHIFT]++;

    // Follow each lane's frame from the commands that the bench saw accepted at this edge
    #(svh_tb.period_ns * 0.25);
    if (svh_tb.cmd_taken && beat_before == 4 && svh_tb.beat_count == 0 && svh_tb.framing_seen == framing_before) begin
      int lane;
      lane = svh_tb.header[1];
      if (lane_parity[lane] >= 0 && lane_parity[lane] != int'(svh_tb.header[16])) begin
        swap_edge[lane] = core_edges;
        swap_old[lane] = lane_parity[lane];
      end
      lane_parity[lane] = svh_tb.header[16];
    end
    beat_before = svh_tb.beat_count;
    framing_before = svh_tb.framing_seen;
  end

  // Report, and give the run's verdict again as its last line
  final begin
    int missing;
    int macros;
    missing = 0;
    macros = 0;
    foreach (present[target]) macros += present[target];
    $display("gate check: %0d macros, %0d clock pin edges judged, %0d failures", macros, pin_edges_judged,
             failures);
    if (slot_checks > 0)
      $display("gate check: %0d tap captures in %0d slots and %0d raw word loads taken from a read at the edge before",
               captures_checked, slot_checks, loads_checked);
    else
      $display("gate check: tap and raw word checks not bound, the design is flattened");
    $display("gate check: camera switches, lane 0 %0d starts and %0d stops, lane 1 %0d starts and %0d stops",
             camera_starts[0], camera_stops[0], camera_starts[1], camera_stops[1]);
    $display("gate check: %0d fill writes met a read of the same word", same_word);
    for (int index = 0; index < CASES; index++) begin
      if (case_run[index] == run_name) begin
        $display("gate case: %s: %0d, which this run must show", case_name[index], case_count[index]);
        if (case_count[index] == 0) begin
          $display("gate check FAIL: run %s never showed the case %s", run_name, case_name[index]);
          missing++;
        end
      end else begin
        $display("gate case: %s: %0d", case_name[index], case_count[index]);
      end
    end

    $display("gate duty: core edges %0d", core_edges);
    for (int target = 0; target < TARGETS; target++) begin
      if (!present[target]) continue;
      if (target < FIRST_BANK)
        $display("gate duty: %s: read cycles %0d, write cycles %0d, clk edges %0d", place[target],
                 read_cycles[target], write_cycles[target], read_clock_edges[target]);
      else
        $display("gate duty: %s: read cycles %0d, write cycles %0d, rclk edges %0d, wclk edges %0d", place[target],
                 read_cycles[target], write_cycles[target], read_clock_edges[target], write_clock_edges[target]);
    end

    if (missing > 0 || failures > 0 || svh_tb.errors != 0 || !svh_tb.finished) begin
      $display("BENCH FAIL");
      if (missing > 0) $error("%0d gate cases that run %s must show were never seen", missing, run_name);
    end else begin
      $display("BENCH PASS");
    end
  end

endmodule

bind fakeregfile_128x64 svh_bank_gate_check u_gate_check (
    .read_clock   (rclk),
    .write_clock  (wclk),
    .read_enable  (ren_in),
    .write_enable (wen_in),
    .read_address (raddr_in),
    .write_address(waddr_in)
);

bind fakeram_256x128 svh_ram_gate_check u_gate_check (
    .clock        (clk),
    .chip_enable  (ce_in),
    .write_enable (we_in),
    .address      (addr_in)
);

bind svh_tile_slot svh_slot_read_check u_gate_check (
    .sample_valid (sample_valid),
    .tap_select   (tap_select),
    .read_enable  (read_enable)
);

bind svh_stats svh_stats_read_check u_gate_check (
    .read_valid   (read_valid),
    .read_ram     (read_ram)
);

bind svh_tb svh_gate_cases u_gate_cases ();
