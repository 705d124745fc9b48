# Release 1.6: the one-lane derivative svh_one_lane
# The derivative is a new set of masks with the main line's RTL and its own patches.
LANES := 1
LEVEL_RELEASE := 1.6
LEVEL_PATCHES := $(addprefix levels/svh_one_lane/,rtl.patch out_merge.patch model.patch case_generator.patch \
	model_test.patch bench.patch)
LEVEL_RTL_LIST := rtl/svh_one_lane.f
LEVEL_DESIGN := levels/svh_one_lane/design.json
LEVEL_CASES := tests/cases/one_lane
LEVEL_SETTINGS := flow/svh_one_lane.tcl
# Instance of the block inside the wrapper, for the pictures
WRAPPER_INSTANCE := u_block

# Outline fixed from the first synthesis: 8,236.5 um2 of cells with every flop as its scan flop and 5,056.1 um2 of
# macros at 66%, 416 rows by 3,321 sites, a core of 179.334 x 112.320 um
CORE_ROWS := 416
CORE_SITES := 3321

# Context of the derivative's register patch on the main line, which make check-level-rejects changes: the lane
# mask's reset value
LEVEL_STALE_FILE := rtl/svh_regs.sv
LEVEL_STALE_FROM := lane_enable <= 2'b11;
LEVEL_STALE_TO := lane_enable <= 2'b01;
