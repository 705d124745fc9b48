# Build of a change made as an ECO on the frozen design (make ECO=NAME)
# eco/NAME/eco.mk names the change's patches and settings. Make copies the tree under build/eco_NAME/src and
# applies the patches there, synthesizes the patched RTL in the copy, and runs the metal-only fix stage on the main
# line's final database (build/svh_top), writing the layout into build/eco_NAME.

ECO_DIR := eco/$(ECO)
ifeq ($(wildcard $(ECO_DIR)/eco.mk),)
$(error ECO=$(ECO): there is no $(ECO_DIR)/eco.mk)
endif
include $(ECO_DIR)/eco.mk

# The base: the main line's build, or for a fix on an earlier fix (ECO_BASE in the fix's settings) that fix's build.
# The placement that the checks read is always the frozen design's.
ifeq ($(ECO_BASE),)
BASE_DIR := build/$(DESIGN)
else
BASE_DIR := build/eco_$(ECO_BASE)
endif
BUILD_DIR := build/eco_$(ECO)
ECO_SRC := $(BUILD_DIR)/src
SRC_ROOT := $(ECO_SRC)/
SIGNOFF_CONFIG := signoff/$(DESIGN)_eco.toml
SIGNOFF_OUT := build/signoff/eco_$(ECO)
SIGNOFF_FUNCTION_OUT := build/signoff/function_eco_$(ECO)
SIGNOFF_INPUTS := $(BUILD_DIR)/design.json
LIMITS := signoff/$(DESIGN)_eco.limits.toml
PLACED_DIR = build/$(DESIGN)
PLACED_DB = build/$(DESIGN)/final.def
FIX_SCRIPTS := flow/settings.tcl flow/metrics.tcl flow/metal_fix_slack.tcl flow/metal_fix.tcl flow/metal_fix_final.tcl \
	scripts/metal_fix_patch.py scripts/splice_wiring.py
# Files of the checkout that the copy takes, symbolic links aside (the copy keeps them as links)
ECO_TREE_LINKS := $(shell git ls-files -s 2>/dev/null | awk '$$1 == 120000 {print $$4}')
ECO_TREE_FILES := $(filter-out $(ECO_TREE_LINKS),$(shell git ls-files 2>/dev/null))

.PHONY: eco-tree base

# The base is brought up to date first (a stage is redone only on a change of content), unless BASE_READY=1 says that
# it has just been built: a make that runs beside another on the base's folder must not stamp its stages too.
BASE_READY ?=
base:
ifneq ($(BASE_READY),1)
	$(MAKE) ECO=$(ECO_BASE) gds
endif

$(sort $(BASE_DIR)/final.def $(BASE_DIR)/final.gds $(PLACED_DB)): base ;

# Copy of the tree with the patches applied, redone when a tracked file or a patch changes
$(BUILD_DIR)/stamps/eco_tree: FORCE
	$(call stamp,$(ECO_TREE_FILES) $(ECO_PATCHES),ECO=$(ECO))

$(ECO_SRC)/eco_tree.txt: $(BUILD_DIR)/stamps/eco_tree
	$(PYTHON) scripts/eco_tree.py --out $(ECO_SRC) --name $(ECO) $(addprefix --patch ,$(ECO_PATCHES))

# Design description for the ECO's sign-off configuration, naming the copy's files
$(BUILD_DIR)/design.json: $(ECO_SRC)/eco_tree.txt scripts/eco_design.py
	$(PYTHON) scripts/eco_design.py --copy $(ECO_SRC) --out $@

eco-tree: $(BUILD_DIR)/design.json

# Synthesis of the patched RTL, run by the copy's own make into this build folder
$(BUILD_DIR)/1_synth.v: $(ECO_SRC)/eco_tree.txt FORCE
	$(MAKE) -C $(ECO_SRC) synth ECO= BUILD_DIR=.. NUM_CORES=$(NUM_CORES)

synth: $(BUILD_DIR)/1_synth.v

# Metal-only fix on the base's final layout
# The slack of the base's read path picks the decode's taps and the merge inputs, the patch table maps the new
# logic onto one group of spares, the router routes only the patch nets with every other net held, and their
# wiring is spliced into the base's.
$(BUILD_DIR)/stamps/metal_fix: $(BASE_DIR)/final.def FORCE
	$(call stamp,$< $(FIX_SCRIPTS) $(FLOW_SDC),FIX_ADDRESS=$(FIX_ADDRESS) FIX_VALUE=$(FIX_VALUE) \
		FIX_LAYERS=$(FIX_BOTTOM_LAYER)-$(FIX_TOP_LAYER))

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/stamps/metal_fix
	@mkdir -p $(BUILD_DIR)/reports
	$(call timed,6_fix_slack,env BASE_DEF=$(BASE_DIR)/final.def SLACK_TABLE=$(BUILD_DIR)/reports/metal_fix_slack.tsv \
		$(call layout,flow/metal_fix_slack.tcl))
	$(call timed,6_fix_patch,$(PYTHON) scripts/metal_fix_patch.py --def $(BASE_DIR)/final.def \
		$(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --lef ,$(KIT_LEFS)) --slack $(BUILD_DIR)/reports/metal_fix_slack.tsv \
		--address $(FIX_ADDRESS) --value $(FIX_VALUE) --out $(BUILD_DIR)/metal_fix_patch.csv)
	@grep '^metal_fix_patch:' $(BUILD_DIR)/logs/6_fix_patch.log
	$(call timed,6_fix_route,env BASE_DEF=$(BASE_DIR)/final.def PATCH_TABLE=$(BUILD_DIR)/metal_fix_patch.csv \
		FIX_BOTTOM_LAYER=$(FIX_BOTTOM_LAYER) FIX_TOP_LAYER=$(FIX_TOP_LAYER) $(call layout,flow/metal_fix.tcl))
	@grep -E '^(metal_fix|route):' $(BUILD_DIR)/logs/6_fix_route.log | grep -v 'patch net'
	$(call timed,6_fix_splice,$(PYTHON) scripts/splice_wiring.py --patched $(BUILD_DIR)/metal_fix_patched.def \
		--routed $(BUILD_DIR)/metal_fix_routed.def --nets $(BUILD_DIR)/metal_fix_nets.txt --out $(BUILD_DIR)/final.def)
	@tail -1 $(BUILD_DIR)/logs/6_fix_splice.log
	$(call timed,6_fix_final,$(call layout,flow/metal_fix_final.tcl))
	@grep -E '^(final|fix):' $(BUILD_DIR)/logs/6_fix_final.log
