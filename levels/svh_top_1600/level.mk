# Release 1.7: the 1.6 GHz speed grade svh_top_1600
# The speed grade is the two-lane block under its own cell name, a new set of masks at core_clk 625.0 ps with the
# main line's RTL and its own patches.
LANES := 2
LEVEL_RELEASE := 1.7
LEVEL_PATCHES := $(addprefix levels/svh_top_1600/,rtl.patch model.patch ring_case.patch model_test.patch \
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

# Context of the speed grade's register patch on the main line, which make check-level-rejects changes: the main
# line's REVISION value, as a metal revision of the main line would change it
LEVEL_STALE_FILE := rtl/svh_regs.sv
LEVEL_STALE_FROM := REVISION_VALUE = 32'h0000_1500;
LEVEL_STALE_TO := REVISION_VALUE = 32'h0000_1501;

# Start of sign-off's frozen check: the main line's final layout (release 1.5), under the speed grade's cell name
FROZEN_START_FROM := build/svh_top/final.def
FROZEN_START_DESIGN := svh_top
