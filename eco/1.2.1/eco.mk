# Release 1.2.1: the read-only register REVISION, made as a metal-only fix on release 1.2
# The patches are applied in this order to the copy of the tree; see eco.mk for the stage that uses the rest.
# The base is the main line's build (release 1.2); a fix on this one would name it here (ECO_BASE := 1.2.1)
ECO_BASE :=
ECO_PATCHES := $(addprefix eco/1.2.1/,rtl.patch model.patch case_generator.patch ring_case.patch model_test.patch \
	views_cases.patch)

# REVISION: word address 0x0A reads 0x0000_1201
FIX_ADDRESS := 0x0A
FIX_VALUE := 0x00001201

# The patch is routed between the first metal and the supply grid, and only those masks may change
FIX_BOTTOM_LAYER := M2
FIX_TOP_LAYER := M7
MASK_LAYERS := M2..M7,V1..V6
