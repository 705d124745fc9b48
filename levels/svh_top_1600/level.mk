# Release 1.4: the 1.6 GHz speed grade svh_top_1600
# The speed grade is the two-lane block under its own cell name, a new set of masks at core_clk 625.0 ps that
# carries release 1.2.1's changes: their patches are applied first, in their own order, and the speed grade's own
# after them.
LANES := 2
LEVEL_RELEASE := 1.4
LEVEL_PATCHES := $(addprefix eco/1.2.1/,rtl.patch model.patch case_generator.patch ring_case.patch model_test.patch \
	views_cases.patch) $(addprefix levels/svh_top_1600/,rtl.patch model.patch ring_case.patch model_test.patch \
	bench.patch case_generator.patch generated_cases.patch)
LEVEL_RTL_LIST := rtl/svh_top_1600.f
LEVEL_DESIGN := levels/svh_top_1600/design.json
LEVEL_CASES := tests/cases
LEVEL_SETTINGS := flow/svh_top_1600.tcl
# Instance of the block inside the wrapper, for the pictures
WRAPPER_INSTANCE := u_block

# Period of core_clk in functional mode (ps): written into the copy's constraints, from which synthesis, the
# layout flow, the views and sign-off take it with every bound derived from it
CORE_PERIOD := 625.0

# The outline of svh_top, frozen with its pins: 520 rows by 4,169 sites, a core of 225.126 x 140.400 um
CORE_ROWS := 520
CORE_SITES := 4169

# Context of the speed grade's register patch, which make check-level-rejects changes: release 1.2.1's REVISION
# value, as a later metal revision of release 1.2 would change it. The edit is made after release 1.2.1's patches,
# which write those lines.
LEVEL_STALE_AFTER := $(filter eco/1.2.1/%,$(LEVEL_PATCHES))
LEVEL_STALE_FILE := rtl/svh_regs.sv
LEVEL_STALE_FROM := REVISION_VALUE = 32'h0000_1201;
LEVEL_STALE_TO := REVISION_VALUE = 32'h0000_1202;

# Start of sign-off's frozen check: release 1.2's final layout as the main line builds it, under the speed grade's
# cell name
FROZEN_START_FROM := build/svh_top/final.def
FROZEN_START_DESIGN := svh_top
