# Release 1.3: the one-lane derivative svh_one_lane
# The derivative is a new set of masks and carries release 1.2.1's changes: its patches are applied first, in
# their own order, and the derivative's own after them.
LANES := 1
LEVEL_PATCHES := $(addprefix eco/1.2.1/,rtl.patch model.patch case_generator.patch ring_case.patch model_test.patch \
	views_cases.patch) $(addprefix levels/svh_one_lane/,rtl.patch)
LEVEL_RTL_LIST := rtl/svh_one_lane.f
LEVEL_DESIGN := levels/svh_one_lane/design.json
LEVEL_SETTINGS := flow/svh_one_lane.tcl

# Outline from the first synthesis, not yet fixed
CORE_ROWS :=
CORE_SITES :=
