# Kurtatsch-SVH 1.6 GHz speed grade sign-off configuration
include = "signoff/svh_top_1600.limits.toml"
# Written by make LEVEL=svh_top_1600 level-tree from levels/svh_top_1600/design.json, naming the patched copy's files
# and its constraints, where the period is 625.0 ps
design = "build/svh_top_1600/design.json"
# Patience as for svh_top, whose rtl check's last proof round came close to its time-out at 3
patience = 6

[files]
synth = "build/svh_top_1600/1_synth.v"
def = "build/svh_top_1600/final.def"
gds = "build/svh_top_1600/final.gds"

# The speed grade takes the place of svh_top in the chip, so its ports, pins, pin order and outline are those of
# the main line's release 1.5. The start is that final layout as the main line builds it, written under the speed
# grade's cell name (make LEVEL=svh_top_1600 frozen-start), since the check reads the start under the
# configuration's top.
[frozen]
start = "build/svh_top_1600/frozen_start.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Modes, from the copy's constraints, which carry the speed grade's period
[[mode]]
name = "func"
sdc = ["build/svh_top_1600/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/svh_top_1600/src/constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["build/svh_top_1600/src/constraints/capture.sdc"]

# Macros: kit views, own simulation models with the LEF's ports
[[macro]]
name = "fakeregfile_128x64"
model = ["build/svh_top_1600/src/rtl/sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["build/svh_top_1600/src/rtl/sim/fakeram_256x128.v"]

# Fault runs, on the copy's bench and cases at the speed grade's period: the design's bench with probes bound into
# the memory models, which flip stored bits
[[extra_bench]]
top = "svh_tb"
files = ["build/svh_top_1600/src/tb/svh_tb.sv",
    "build/svh_top_1600/src/tb/svh_memory_faults.sv"]
plusargs = [
    "+test=secded +period_ns=0.625 +cases=build/svh_top_1600/src/tests/cases",
    "+test=tile_parity +period_ns=0.625 +cases=build/svh_top_1600/src/tests/cases",
]

# Memory clock gate checks: the design's bench with checks bound into the memory macros, the camera slots and
# the statistics unit. Each run must show the gate cases named for it in bench/svh_gate_checks.sv, and frames
# opens every gate through scan_en while the core is held in reset.
[[extra_bench]]
top = "svh_tb"
files = ["build/svh_top_1600/src/tb/svh_tb.sv",
    "build/svh_top_1600/src/bench/svh_gate_checks.sv"]
plusargs = [
    "+test=workload +period_ns=0.625 +cases=build/svh_top_1600/src/tests/cases",
    "+test=tail_alias +period_ns=0.625 +cases=build/svh_top_1600/src/tests/cases",
    "+test=seam_swap +period_ns=0.625 +cases=build/svh_top_1600/src/tests/cases",
    "+test=reset_core +seed=3 +period_ns=0.625 +cases=build/svh_top_1600/src/tests/cases",
    "+test=frames +period_ns=0.625 +cases=build/svh_top_1600/src/tests/cases",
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
input_ns = [0.0, 0.3125]
output_ns = [0.0, 0.3125]

# REVISION and the wrapper's port map: a wrong value or a swapped connection must fail the bench on the patched copy
[[fault]]
patch = "levels/svh_top_1600/faults/revision_value.patch"
fails = "bench"

[[fault]]
patch = "levels/svh_top_1600/faults/port_map.patch"
fails = "bench"

# Command port: a beat 4 without cmd_tlast that waits for its header's conditions must fail the errors run
[[fault]]
patch = "levels/svh_top_1600/faults/framing_wait.patch"
fails = "bench"
