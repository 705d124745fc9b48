# Kurtatsch-SVH one-lane derivative sign-off configuration
include = "signoff/svh_one_lane.limits.toml"
# Written by make LEVEL=svh_one_lane level-tree from levels/svh_one_lane/design.json, naming the patched copy's files
design = "build/svh_one_lane/design.json"
# Patience as for svh_top, whose rtl check's last proof round came close to its time-out at 3
patience = 6

[files]
synth = "build/svh_one_lane/1_synth.v"
def = "build/svh_one_lane/final.def"
gds = "build/svh_one_lane/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Macros: kit views, own simulation models with the LEF's ports
[[macro]]
name = "fakeregfile_128x64"
model = ["build/svh_one_lane/src/rtl/sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["build/svh_one_lane/src/rtl/sim/fakeram_256x128.v"]

# Fault runs, on the copy's bench and the derivative's cases: the design's bench with probes bound into the memory
# models, which flip stored bits
[[extra_bench]]
top = "svh_tb"
files = ["build/svh_one_lane/src/tb/svh_tb.sv",
    "build/svh_one_lane/src/tb/svh_memory_faults.sv"]
plusargs = [
    "+test=secded +cases=build/svh_one_lane/src/tests/cases/one_lane",
    "+test=tile_parity +cases=build/svh_one_lane/src/tests/cases/one_lane",
]

# Memory clock gate checks: the design's bench with checks bound into the memory macros, the camera slots and
# the statistics unit. Each run must show the gate cases named for it in bench/svh_gate_checks.sv, and frames
# opens every gate through scan_en while the core is held in reset.
[[extra_bench]]
top = "svh_tb"
files = ["build/svh_one_lane/src/tb/svh_tb.sv",
    "build/svh_one_lane/src/bench/svh_gate_checks.sv"]
plusargs = [
    "+test=workload +cases=build/svh_one_lane/src/tests/cases/one_lane",
    "+test=tail_alias +cases=build/svh_one_lane/src/tests/cases/one_lane",
    "+test=seam_swap +cases=build/svh_one_lane/src/tests/cases/one_lane",
    "+test=reset_core +seed=3 +cases=build/svh_one_lane/src/tests/cases/one_lane",
    "+test=frames +cases=build/svh_one_lane/src/tests/cases/one_lane",
]

# Scan added by the layout flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Command bits that no beat uses
# Bit 63 and bits 115 to 127 are reserved in the header and lie above y in a corner's upper half; bits 83 to 95
# lie between x and y in a corner's upper half. Every beat ignores them, as the interface description states.
[[allow]]
what = "unread_input"
names = ["cmd_tdata[63]", "cmd_tdata[83]", "cmd_tdata[84]", "cmd_tdata[85]", "cmd_tdata[86]", "cmd_tdata[87]", "cmd_tdata[88]", "cmd_tdata[89]", "cmd_tdata[90]", "cmd_tdata[91]", "cmd_tdata[92]", "cmd_tdata[93]", "cmd_tdata[94]", "cmd_tdata[95]", "cmd_tdata[115]", "cmd_tdata[116]", "cmd_tdata[117]", "cmd_tdata[118]", "cmd_tdata[119]", "cmd_tdata[120]", "cmd_tdata[121]", "cmd_tdata[122]", "cmd_tdata[123]", "cmd_tdata[124]", "cmd_tdata[125]", "cmd_tdata[126]", "cmd_tdata[127]"]
reason = "reserved command bits, ignored in every beat"

# Lane 1's half of the output beat, which the derivative holds at zero
[[allow]]
what = "constant_output"
names = ["out_tdata[32]", "out_tdata[33]", "out_tdata[34]", "out_tdata[35]", "out_tdata[36]", "out_tdata[37]", "out_tdata[38]", "out_tdata[39]", "out_tdata[40]", "out_tdata[41]", "out_tdata[42]", "out_tdata[43]", "out_tdata[44]", "out_tdata[45]", "out_tdata[46]", "out_tdata[47]", "out_tdata[48]", "out_tdata[49]", "out_tdata[50]", "out_tdata[51]", "out_tdata[52]", "out_tdata[53]", "out_tdata[54]", "out_tdata[55]", "out_tdata[56]", "out_tdata[57]", "out_tdata[58]", "out_tdata[59]", "out_tdata[60]", "out_tdata[61]", "out_tdata[62]", "out_tdata[63]", "out_tkeep[4]", "out_tkeep[5]", "out_tkeep[6]", "out_tkeep[7]"]
reason = "lane 1's half of the output beat on the one-lane derivative, zero in every beat as the interface description states"

# Clock domain crossings, named in the wrapper's block instance u_block
# The reset pins enter plain two-flop synchronizers for assertion and release alike; scan mode bypasses them.
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "reset pins, synchronized in their own domain for assertion and release"

# In capture the pins bypass the synchronizers and reach the registers of their domain directly. They are timed
# from the ports with the capture budgets, like every other input of their domain.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["capture"]
reason = "reset pins in scan capture, synchronizers bypassed, timed as inputs of their own domain at the port budget"

[[crossing]]
scheme = "synchroniser"
from = ["u_block.u_ring.req"]
reason = "ring-side request levels of the three channels into the core, two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_block.u_regs.ack"]
reason = "core-side acknowledge levels of the three channels into the ring node, two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_block.u_ring.req_write", "u_block.u_ring.req_address", "u_block.u_ring.req_data"]
reason = "request direction, address and data held stable while the channel's synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_block.u_regs.ack_data"]
reason = "read data held stable while the channel's synchronized acknowledge is high"

# Scan ports in functional mode: scan_en and scan_mode are held low, but the chain ends still leave through
# scan_out and scan_in still reaches the scan flops' inputs, so they keep a budget of half a core period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.3367]
output_ns = [0.0, 0.3367]

# Lane mask, REVISION and lane 1's output half: a wrong value must fail the bench on the patched copy
[[fault]]
patch = "levels/svh_one_lane/faults/lane_mask.patch"
fails = "bench"

[[fault]]
patch = "levels/svh_one_lane/faults/revision_value.patch"
fails = "bench"

[[fault]]
patch = "levels/svh_one_lane/faults/lane_half.patch"
fails = "bench"

# Command port: a beat 4 without cmd_tlast that waits for its header's conditions must fail the errors run
[[fault]]
patch = "levels/svh_one_lane/faults/framing_wait.patch"
fails = "bench"
