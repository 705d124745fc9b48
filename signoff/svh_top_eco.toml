# Kurtatsch-SVH sign-off configuration of release 1.2.1, the metal-only fix made as an ECO on release 1.2
# The design is the patched copy of the tree (eco/1.2.1/*.patch applied by make under build/eco_1.2.1/src), its
# description written from the copy's design.json by scripts/eco_design.py; the layout is the ECO stage's output
# on the base database that the main line builds.
include = "signoff/svh_top_eco.limits.toml"
design = "build/eco_1.2.1/design.json"
# The rtl check's last proof round took about 310 s of one core on release 1.1, close to its time-out at a
# patience of 3, and a busy machine then left 2,210 more compare points to random cycles.
patience = 6

[files]
synth = "build/eco_1.2.1/1_synth.v"
def = "build/eco_1.2.1/final.def"
gds = "build/eco_1.2.1/final.gds"

# The base is release 1.2 as the main line builds it: every cell, the fill, the pins, the outline, the first metal
# and the supply grid on M8 and M9 stay as they are.
[frozen]
start = "build/svh_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["M1", "V7", "M8", "V8", "M9"]
except = ["_023391_", "_023473_", "_023475_", "_063636_", "_063714_", "_076072_", "revision_*",
    "spare_g27_low_0"]
reason = """The patch nets of flow/metal_fix.tcl: the check counts their new M1-to-M2 vias as M1 changes. The vias land
inside the cells' M1 pins, so no M1 shape and no M1 wire of any net changes (make compare-wiring, compare-masks)."""

# Targets of the fix itself, against release 1.2 as run r17 signed it off
# A metal-only fix adds, removes, moves and resizes no cell.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Only the 15 nets of the patch table are routed anew.
[[goal]]
figure = "nets_rerouted"
max = 15

# The seven patch gates switch only when a register is read: power within 0.5% of release 1.2's 75.90 mW.
[[goal]]
figure = "power_mw"
max = 76.28

# The patch taps the address decoder's nets where they have slack: the worst setup and hold slack no worse than
# release 1.2's (+14.5 ps and +5.75 ps).
[[goal]]
figure = "setup_slack_ns"
min = 0.0144

[[goal]]
figure = "hold_slack_ns"
min = 0.0057

# The patch's wiring adds at most 0.1% to release 1.2's 518,953 um.
[[goal]]
figure = "wire_length_um"
max = 519472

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
model = ["build/eco_1.2.1/src/rtl/sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco_1.2.1/src/rtl/sim/fakeram_256x128.v"]

# Fault runs, on the copy's test cases: the design's bench with probes bound into the memory models, which flip
# stored bits
[[extra_bench]]
top = "svh_tb"
files = ["build/eco_1.2.1/src/tb/svh_tb.sv",
    "build/eco_1.2.1/src/tb/svh_memory_faults.sv"]
plusargs = [
    "+test=secded +cases=build/eco_1.2.1/src/tests/cases",
    "+test=tile_parity +cases=build/eco_1.2.1/src/tests/cases",
]

# Memory clock gate checks: the design's bench with checks bound into the memory macros, the camera slots and
# the statistics unit. Each run must show the gate cases named for it in bench/svh_gate_checks.sv, and frames
# opens every gate through scan_en while the core is held in reset.
[[extra_bench]]
top = "svh_tb"
files = ["build/eco_1.2.1/src/tb/svh_tb.sv",
    "build/eco_1.2.1/src/bench/svh_gate_checks.sv"]
plusargs = [
    "+test=workload +cases=build/eco_1.2.1/src/tests/cases",
    "+test=tail_alias +cases=build/eco_1.2.1/src/tests/cases",
    "+test=seam_swap +cases=build/eco_1.2.1/src/tests/cases",
    "+test=reset_core +seed=3 +cases=build/eco_1.2.1/src/tests/cases",
    "+test=frames +cases=build/eco_1.2.1/src/tests/cases",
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

# Clock domain crossings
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
from = ["u_ring.req"]
reason = "ring-side request levels of the three channels into the core, two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack"]
reason = "core-side acknowledge levels of the three channels into the ring node, two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ring.req_write", "u_ring.req_address", "u_ring.req_data"]
reason = "request direction, address and data held stable while the channel's synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_data"]
reason = "read data held stable while the channel's synchronized acknowledge is high"

# Scan ports in functional mode: scan_en and scan_mode are held low, but the chain ends still leave through
# scan_out and scan_in still reaches the scan flops' inputs, so they keep a budget of half a core period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.3367]
output_ns = [0.0, 0.3367]

# REVISION: a wrong decode or value must fail the bench's ring run on the patched copy
[[fault]]
patch = "eco/1.2.1/faults/revision_address.patch"
fails = "bench"

[[fault]]
patch = "eco/1.2.1/faults/revision_value.patch"
fails = "bench"
