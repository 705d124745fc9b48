# Kurtatsch-SVH sign-off configuration
include = "signoff/svh_top.limits.toml"
design = "design.json"
# The rtl check's last proof round took about 310 s of one core on release 1.1, close to its time-out at a
# patience of 3, and a busy machine then left 2,210 more compare points to random cycles.
patience = 6

[files]
synth = "build/svh_top/1_synth.v"
def = "build/svh_top/final.def"
gds = "build/svh_top/final.gds"

# Pins frozen at release 1.1: the start is that release's final layout, built from its own commit by
# make release-layout RELEASE=1.1
[frozen]
start = "build/release_1.1/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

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
model = ["rtl/sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.v"]

# Fault runs: the design's bench with probes bound into the memory models, which flip stored bits
[[extra_bench]]
top = "svh_tb"
files = ["tb/svh_tb.sv", "tb/svh_memory_faults.sv"]
plusargs = ["+test=secded", "+test=tile_parity"]

# Memory clock gate checks: the design's bench with checks bound into the memory macros, the camera slots and
# the statistics unit. Each run must show the gate cases named for it in bench/svh_gate_checks.sv, and frames
# opens every gate through scan_en while the core is held in reset.
[[extra_bench]]
top = "svh_tb"
files = ["tb/svh_tb.sv", "bench/svh_gate_checks.sv"]
plusargs = ["+test=workload", "+test=tail_alias", "+test=seam_swap", "+test=reset_core +seed=3", "+test=frames"]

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

# REVISION: a wrong decode or value must fail the bench's ring run
[[fault]]
patch = "faults/revision_address.patch"
fails = "bench"

[[fault]]
patch = "faults/revision_value.patch"
fails = "bench"

# Command port: a beat 4 without cmd_tlast that waits for its header's conditions must fail the errors run
[[fault]]
patch = "faults/framing_wait.patch"
fails = "bench"
