// Memory fault probes of the fault bench
`timescale 1ns/1ps

// Digit that follows key in text, or -1
function automatic int number_after(string text, string key);
  for (int start = 0; start + key.len() < text.len(); start++) begin
    if (text.substr(start, start + key.len() - 1) == key) return text.getc(start + key.len()) - "0";
  end
  return -1;
endfunction

// Statistics memory: target 0 or 1, by instance name
module svh_statistics_fault;

  int target = -1;

  initial begin
    target = number_after($sformatf("%m"), "u_ram_");
    svh_tb.fault_probes++;
  end

  // Invert the masked bits once the word holds what the lane expects
  always @(negedge svh_tb.core_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (svh_tb.fault_pending[lane] && svh_tb.fault_target[lane] == target) begin
        svh_tb.fault_seen[lane] = fakeram_256x128.memory[svh_tb.fault_address[lane]];
        if (svh_tb.fault_seen[lane] === svh_tb.fault_word[lane]) begin
          fakeram_256x128.memory[svh_tb.fault_address[lane]] = svh_tb.fault_word[lane] ^ svh_tb.fault_mask[lane];
          svh_tb.fault_pending[lane] = 1'b0;
        end
      end
    end
  end

endmodule

// Tile bank: target 16 + 8 lane + 4 slot + bank
module svh_tile_fault;

  int target = -1;

  initial begin
    string name;
    name = $sformatf("%m");
    target = 16 + 8 * number_after(name, "g_lane[") + 4 * number_after(name, "g_slot[") + number_after(name, "g_bank[");
    svh_tb.fault_probes++;
  end

  always @(negedge svh_tb.core_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (svh_tb.fault_pending[lane] && svh_tb.fault_target[lane] == target) begin
        svh_tb.fault_seen[lane] = {64'd0, fakeregfile_128x64.memory[svh_tb.fault_address[lane]]};
        if (svh_tb.fault_seen[lane] === svh_tb.fault_word[lane]) begin
          fakeregfile_128x64.memory[svh_tb.fault_address[lane]] = svh_tb.fault_word[lane][63:0] ^ svh_tb.fault_mask[lane][63:0];
          svh_tb.fault_pending[lane] = 1'b0;
        end
      end
    end
  end

endmodule

bind fakeram_256x128 svh_statistics_fault u_fault ();
bind fakeregfile_128x64 svh_tile_fault u_fault ();
