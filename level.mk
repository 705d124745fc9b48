# Build of another level of the design (make LEVEL=NAME)
# levels/NAME/level.mk names the level's patches and settings. Make copies the tree under build/NAME/src, applies
# the patches of the releases that the level carries and then its own, synthesizes the copy's RTL with the level's
# top, and runs the main line's layout flow on that netlist with the level's flow settings, in build/NAME.

LEVEL_DIR := levels/$(LEVEL)
ifeq ($(wildcard $(LEVEL_DIR)/level.mk),)
$(error LEVEL=$(LEVEL): there is no $(LEVEL_DIR)/level.mk)
endif
include $(LEVEL_DIR)/level.mk

DESIGN := $(LEVEL)
BUILD_DIR := build/$(LEVEL)
LEVEL_SRC := $(BUILD_DIR)/src
SRC_ROOT := $(LEVEL_SRC)/
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
SIGNOFF_OUT := build/signoff/$(LEVEL)
SIGNOFF_FUNCTION_OUT := build/signoff/function_$(LEVEL)
SIGNOFF_INPUTS := $(BUILD_DIR)/design.json
LIMITS := signoff/$(LEVEL).limits.toml
VERIFY_DIR := build/verify_$(LEVEL)
export LEVEL_SETTINGS
DUT_RTL_LIST := $(LEVEL_RTL_LIST)
DUT_DEFINE := DUT_TOP=$(LEVEL)
DUT_CASES := $(LEVEL_CASES)
DUT_DESIGN := $(LEVEL_DESIGN)
# A level with a period of its own reads the constraints of its copy, where the period is written
CORE_PERIOD ?=
ifneq ($(CORE_PERIOD),)
FLOW_SDC := $(LEVEL_SRC)/constraints/func.sdc
endif

# Files of the checkout that the copy takes, symbolic links aside (the copy keeps them as links)
LEVEL_TREE_LINKS := $(shell git ls-files -s 2>/dev/null | awk '$$1 == 120000 {print $$4}')
LEVEL_TREE_FILES := $(filter-out $(LEVEL_TREE_LINKS),$(shell git ls-files 2>/dev/null))

.PHONY: level-tree

# Copy of the tree with the patches applied, redone when a tracked file or a patch changes
# LEVEL_TREE_READY=1 says that the copy has just been made: makes that run side by side on the level's folder must
# not stamp it too.
LEVEL_TREE_READY ?=
ifeq ($(LEVEL_TREE_READY),1)
$(LEVEL_SRC)/eco_tree.txt: ;
else
$(BUILD_DIR)/stamps/level_tree: FORCE
	$(call stamp,$(LEVEL_TREE_FILES) $(LEVEL_PATCHES),LEVEL=$(LEVEL) CORE_PERIOD=$(CORE_PERIOD))

$(LEVEL_SRC)/eco_tree.txt: $(BUILD_DIR)/stamps/level_tree
	$(PYTHON) scripts/eco_tree.py --out $(LEVEL_SRC) --name $(LEVEL) $(addprefix --patch ,$(LEVEL_PATCHES))
	$(if $(CORE_PERIOD),$(PYTHON) scripts/level_period.py --period $(CORE_PERIOD) \
		$(addprefix $(LEVEL_SRC)/constraints/,func.sdc shift.sdc capture.sdc))
endif

# Design description for the level's sign-off configuration, naming the copy's files
$(BUILD_DIR)/design.json: $(LEVEL_SRC)/eco_tree.txt scripts/eco_design.py
	$(PYTHON) scripts/eco_design.py --copy $(LEVEL_SRC) --design $(LEVEL_DESIGN) $(if $(CORE_PERIOD),--copy-constraints) \
		--out $@

level-tree: $(BUILD_DIR)/design.json

# Synthesis of the copy's RTL with the level's top, run by the copy's own make into this build folder
$(BUILD_DIR)/1_synth.v: $(LEVEL_SRC)/eco_tree.txt FORCE
	$(MAKE) -C $(LEVEL_SRC) synth ECO= LEVEL= DESIGN=$(LEVEL) LANES=$(LANES) RTL_LIST=$(LEVEL_RTL_LIST) BUILD_DIR=.. \
		NUM_CORES=$(NUM_CORES)

synth: $(BUILD_DIR)/1_synth.v

# Pin table of the level, written once from its first complete layout and frozen at the level's first release
PIN_TABLE := flow/$(LEVEL)_pins.csv
.PHONY: pin-table
pin-table: $(BUILD_DIR)/final.def scripts/pin_table.py
	$(PYTHON) scripts/pin_table.py $< --design $(LEVEL) --release $(LEVEL_RELEASE) \
		--commit $$(git rev-parse --short HEAD) --source "its first complete layout (make LEVEL=$(LEVEL) pin-table)" \
		--out $(PIN_TABLE)

# Start of sign-off's frozen check, for a level that holds its ports, pins and outline to another level's layout
# The check reads the start under the configuration's top, so the start is that layout's final DEF with its design
# statement renamed to the level's (FROZEN_START_FROM names the DEF, FROZEN_START_DESIGN its design). The reject case
# shows the renaming stop on a DEF of another design.
FROZEN_START_FROM ?=
FROZEN_START := $(BUILD_DIR)/frozen_start.def
.PHONY: frozen-start check-frozen-start-rejects
ifneq ($(FROZEN_START_FROM),)
$(FROZEN_START): $(FROZEN_START_FROM) scripts/rename_design.py
	$(PYTHON) scripts/rename_design.py $< $@ --source-design $(FROZEN_START_DESIGN) --design $(LEVEL)

frozen-start: $(FROZEN_START)

check-frozen-start-rejects: $(BUILD_DIR)/final.def
	@mkdir -p $(REJECT_DIR)
	@if $(PYTHON) scripts/rename_design.py $< $(REJECT_DIR)/frozen_start.def --source-design $(FROZEN_START_DESIGN) \
		--design $(LEVEL) > $(REJECT_DIR)/frozen_start.log 2>&1; then \
		echo "check-frozen-start-rejects: the level's own layout was taken as the start"; exit 1; fi
	@grep -q "^rename_design: FAIL" $(REJECT_DIR)/frozen_start.log \
		|| { echo "check-frozen-start-rejects: failed for another reason"; cat $(REJECT_DIR)/frozen_start.log; exit 1; }
	@echo "check-frozen-start-rejects: a DEF of another design was refused as the start, as it must be"
else
frozen-start check-frozen-start-rejects:
	@echo "$@: $(LEVEL) takes no other layout as its frozen start"
endif

# A patch of the level that no longer applies: a copy of the tree in which the context of the level's register
# patch has changed, as a later change might change it. Each level names that edit in its level.mk: the file
# (LEVEL_STALE_FILE), the text before and after (LEVEL_STALE_FROM, LEVEL_STALE_TO), and the patches that the copy
# takes before the edit (LEVEL_STALE_AFTER, none for a context on the main line). The patches after the edit
# must stop the copy at the level's own, with its name, and leave no folder behind.
LEVEL_STALE_AFTER ?=
.PHONY: check-level-rejects
check-level-rejects:
	$(if $(and $(LEVEL_STALE_FILE),$(LEVEL_STALE_FROM),$(LEVEL_STALE_TO)),,\
		$(error check-level-rejects: $(LEVEL_DIR)/level.mk names no edit that makes its rtl.patch stale))
	@mkdir -p $(REJECT_DIR)
	@$(PYTHON) scripts/eco_tree.py --out $(REJECT_DIR)/main_moved $(addprefix --patch ,$(LEVEL_STALE_AFTER)) \
		> $(REJECT_DIR)/level_tree_main.log
	@sed -i "s/$(LEVEL_STALE_FROM)/$(LEVEL_STALE_TO)/" $(REJECT_DIR)/main_moved/$(LEVEL_STALE_FILE)
	@grep -q "$(LEVEL_STALE_TO)" $(REJECT_DIR)/main_moved/$(LEVEL_STALE_FILE) \
		|| { echo "check-level-rejects: $(LEVEL_STALE_FILE) was not changed in the copy"; exit 1; }
	@if $(PYTHON) scripts/eco_tree.py --tree $(REJECT_DIR)/main_moved --all-files --out $(REJECT_DIR)/level_moved \
		--name $(LEVEL) $(addprefix --patch ,$(filter-out $(LEVEL_STALE_AFTER),$(LEVEL_PATCHES))) \
		> $(REJECT_DIR)/level_tree.log 2>&1; then \
		echo "check-level-rejects: the patches applied to a changed tree"; exit 1; fi
	@cat $(REJECT_DIR)/level_tree.log
	@grep -q '^eco_tree $(LEVEL): FAIL $(LEVEL_DIR)/rtl.patch no longer applies to this tree' $(REJECT_DIR)/level_tree.log \
		&& ! test -e $(REJECT_DIR)/level_moved \
		|| { echo "check-level-rejects: failed for another reason, or left a copy"; exit 1; }
	@rm -rf $(REJECT_DIR)/main_moved
	@echo "check-level-rejects: the level's patch that no longer applies stopped the copy, as it must"
