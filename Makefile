# Build of svh_top

DESIGN := svh_top
LANES ?= 2
NUM_CORES ?= 8
BUILD_DIR := build/$(DESIGN)
FLOW_SDC := constraints/func.sdc
# The scan modes' constraints stand beside the functional ones, which for a level may be those of its copy
SHIFT_SDC = $(dir $(FLOW_SDC))shift.sdc
CAPTURE_SDC = $(dir $(FLOW_SDC))capture.sdc
RTL_LIST := rtl/files.f
PYTHON ?= python3

# The main line builds release 1.5 of svh_top through every stage from the RTL. ECO=NAME builds a change made as
# an ECO on the main line's layout instead, from eco/NAME/ (eco.mk): a patched copy of the tree, its synthesis, and
# the ECO stage on the main line's final database, in build/eco_NAME. ECOS lists the ECOs that make signoff builds.
# None is open on release 1.5. The ECO of release 1.2.1 in eco/1.2.1/ is built on release 1.2 at the commit that
# doc/release.rst names, and make release-layout RELEASE=1.2.1 builds it from its own commit.
ECO ?=
ECOS :=
MAIN_RELEASE := 1.5
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_OUT := build/signoff/full
SIGNOFF_FUNCTION_OUT := build/signoff/function
SIGNOFF_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
# Cores of a function or early run of the sign-off command: all of the machine's unless set
SIGNOFF_CORES ?=
# Files that sign-off reads besides the checkout's, which make writes first
SIGNOFF_INPUTS :=
LIMITS := signoff/$(DESIGN).limits.toml
# Root of the RTL, model and test cases that the checks read: the checkout, or an ECO's patched copy
SRC_ROOT :=
# Floorplan and placement that the checks read: the build's own, or for an ECO the base's, which it keeps
PLACED_DIR = $(BUILD_DIR)
PLACED_DB = $(BUILD_DIR)/3_place.odb

ifneq ($(ECO),)
include eco.mk
endif

# LEVEL=NAME builds another level of the design from levels/NAME/ (level.mk): a patched copy of the tree, its
# synthesis with the level's top, and the main line's flow with the level's settings, in build/NAME.
LEVEL ?=
LEVELS := svh_one_lane svh_top_1600
LEVEL_SETTINGS :=
PIN_TABLE := flow/pin_table.csv
ifneq ($(LEVEL),)
include level.mk
endif

.DEFAULT_GOAL := final

# Frozen outline: 520 rows by 4,169 sites, a core of 225.126 x 140.400 um
CORE_ROWS ?= 520
CORE_SITES ?= 4169

include tools/tools.mk
-include tools/verify_tools.mk

export BUILD_DIR NUM_CORES FLOW_SDC

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE synth floorplan place report-place flow-place cts route flow-route gds picture final views memory-clock \
	check-floorplan check-floorplan-rejects clean-flow check-route check-route-rejects \
	test-model signoff-function signoff-early signoff ci

RTL_SOURCES := $(RTL_LIST) $(addprefix $(dir $(RTL_LIST)),$(shell grep -v -E '^\s*(#|//|$$)' $(RTL_LIST) 2>/dev/null))
FLOORPLAN_SCRIPTS := flow/settings.tcl $(LEVEL_SETTINGS) flow/floorplan.tcl flow/macro_place.tcl flow/pin_place.tcl flow/pdn.tcl flow/scan.tcl \
	$(wildcard $(PIN_TABLE))
PLACE_SCRIPTS := flow/settings.tcl $(LEVEL_SETTINGS) flow/place.tcl flow/scan.tcl flow/duplicate.tcl flow/spares.tcl
CTS_SCRIPTS := flow/settings.tcl $(LEVEL_SETTINGS) flow/metrics.tcl flow/cts.tcl flow/shift_hold.tcl $(SHIFT_SDC)
ROUTE_SCRIPTS := flow/settings.tcl $(LEVEL_SETTINGS) flow/metrics.tcl flow/route.tcl
ECO_SCRIPTS := flow/settings.tcl $(LEVEL_SETTINGS) flow/metrics.tcl flow/clock_skew.tcl flow/eco.tcl $(REPAIR_HOOK)
LEAKAGE_SCRIPTS := flow/settings.tcl $(LEVEL_SETTINGS) flow/metrics.tcl flow/leakage.tcl
VIEW_SCRIPTS := flow/settings.tcl $(LEVEL_SETTINGS) flow/views.tcl
VIEW_CORNERS := SS TT FF
KLAYOUT ?= klayout
KIT_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
KIT_LEFS := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef $(wildcard $(KIT_LEF_DIR)/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(KIT_LEF_DIR)/fakeregfile_128x64.lef $(KIT_LEF_DIR)/fakeram_256x128.lef

# Stamp a stage with the content of its inputs and settings
# A stamp file changes only when that content does, so a stage is redone on a real change and not on a touch.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

define timed
@mkdir -p $(BUILD_DIR)/logs
/usr/bin/time -f "$(1): %e s, %M kB" -o $(BUILD_DIR)/logs/$(1).time $(2) > $(BUILD_DIR)/logs/$(1).log 2>&1 \
	|| { tail -20 $(BUILD_DIR)/logs/$(1).log; exit 1; }
@cat $(BUILD_DIR)/logs/$(1).time
endef

ifeq ($(ECO),)
ifeq ($(LEVEL),)
# Synthesis
$(BUILD_DIR)/stamps/synth: FORCE
	$(call stamp,$(RTL_SOURCES) tools/synth.tcl tools/tools.mk $(FLOW_SDC),LANES=$(LANES))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/stamps/synth
	@mkdir -p $(BUILD_DIR)/reports
	$(call timed,1_synth,$(call synthesize,$(RTL_LIST),$(FLOW_SDC),$@,$(BUILD_DIR)/reports))
	@$(call synthesis_summary,$(BUILD_DIR)/logs/1_synth.log)

synth: $(BUILD_DIR)/1_synth.v
endif

# Floorplan, power grid and scan flops
$(BUILD_DIR)/stamps/floorplan: $(BUILD_DIR)/1_synth.v FORCE
	$(call stamp,$< $(FLOORPLAN_SCRIPTS) $(FLOW_SDC),CORE_ROWS=$(CORE_ROWS) CORE_SITES=$(CORE_SITES))

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/stamps/floorplan
	$(call timed,2_floorplan,env NETLIST=$(BUILD_DIR)/1_synth.v CORE_ROWS=$(CORE_ROWS) CORE_SITES=$(CORE_SITES) \
		$(call layout,flow/floorplan.tcl))
	@grep -E '^(floorplan|macro_place|scan_swap):' $(BUILD_DIR)/logs/2_floorplan.log

floorplan: $(BUILD_DIR)/2_floorplan.odb

# Placement and scan chains
$(BUILD_DIR)/stamps/place: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call stamp,$< $(PLACE_SCRIPTS) $(FLOW_SDC),)

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/stamps/place
	$(call timed,3_place,$(call layout,flow/place.tcl))
	@grep -E '^(duplicate|scan_stitch):' $(BUILD_DIR)/logs/3_place.log | tail -8

place: $(BUILD_DIR)/3_place.odb

# Clock trees, timing repair at both corners
$(BUILD_DIR)/stamps/cts: $(BUILD_DIR)/3_place.odb FORCE
	$(call stamp,$< $(CTS_SCRIPTS) $(FLOW_SDC),)

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/stamps/cts
	$(call timed,4_cts,$(call layout,flow/cts.tcl))
	@grep -E '^(cts|repair):' $(BUILD_DIR)/logs/4_cts.log
	$(call timed,4_shift_hold,$(call layout,flow/shift_hold.tcl))
	@grep -E '^shift' $(BUILD_DIR)/logs/4_shift_hold.log

cts: $(BUILD_DIR)/4_cts.odb

# Global and detailed routing
$(BUILD_DIR)/stamps/route: $(BUILD_DIR)/4_cts.odb FORCE
	$(call stamp,$< $(ROUTE_SCRIPTS) $(FLOW_SDC),)

$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/stamps/route
	$(call timed,5_route,$(call layout,flow/route.tcl))
	@grep -E '^(groute|groute_repair|route):' $(BUILD_DIR)/logs/5_route.log

# Timing repair on the routed layout and fill
$(BUILD_DIR)/stamps/eco: $(BUILD_DIR)/5_route.odb FORCE
	$(call stamp,$< $(ECO_SCRIPTS) $(FLOW_SDC),)

$(BUILD_DIR)/6_eco.odb: $(BUILD_DIR)/stamps/eco
	$(call timed,6_eco,$(call layout,flow/eco.tcl))
	@grep -E '^(routed|skew|eco|repaired):' $(BUILD_DIR)/logs/6_eco.log

# Leakage recovery by threshold voltage, and the final netlist and DEF
$(BUILD_DIR)/stamps/leakage: $(BUILD_DIR)/6_eco.odb FORCE
	$(call stamp,$< $(LEAKAGE_SCRIPTS) $(FLOW_SDC),)

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/stamps/leakage
	$(call timed,6_leakage,$(call layout,flow/leakage.tcl))
	@grep -E '^(leakage|final):' $(BUILD_DIR)/logs/6_leakage.log
endif

$(BUILD_DIR)/final.def $(BUILD_DIR)/final.v: $(BUILD_DIR)/final.odb

route: $(BUILD_DIR)/final.odb

flow-route: route

# GDS from the routed DEF and the kit's cell layouts
$(BUILD_DIR)/stamps/gds: $(BUILD_DIR)/final.def FORCE
	$(call stamp,$< scripts/def2gds.py,)

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/stamps/gds
	$(call timed,7_gds,$(KLAYOUT) -zz -r scripts/def2gds.py -rd def_file=$(BUILD_DIR)/final.def -rd gds_file=$@ \
		-rd platform=$(FLOW_HOME)/platforms/asap7 -rd allow_empty='fake.*')
	@grep -E '^gds:' $(BUILD_DIR)/logs/7_gds.log

gds: $(BUILD_DIR)/final.gds

final: gds

# Clock arrival of every macro clock pin against the registers that drive the macro, and the gates' enable slack
MEMORY_CLOCK_REPORT := $(BUILD_DIR)/reports/memory_clock.tsv
$(MEMORY_CLOCK_REPORT): $(BUILD_DIR)/final.odb flow/memory_clock.tcl
	$(call timed,memory_clock,env STAGE_DB=$< MEMORY_CLOCK_REPORT=$@ $(call layout,flow/memory_clock.tcl))
	@grep -E '^memory_clock:' $(BUILD_DIR)/logs/memory_clock.log

memory-clock: $(MEMORY_CLOCK_REPORT)

# Layout of a released commit, built from a clean worktree of that commit in a build folder of its own
# Each release is named with the commit whose flow built it, and with its level where that is not svh_top. Release
# numbers count for the repository as a whole, so no two levels share one. A later release takes the layout of an
# earlier one as the start of sign-off's frozen check, and a fix on a release takes its base from here.
RELEASES := 1.0=430d76a 1.1=02628af 1.2=841dbac 1.2.1=18425aa 1.3=50e879c 1.4=55899b0 1.5=84b32e7 1.6=84b32e7 \
	1.7=0b5f2c3
RELEASE_LEVELS := 1.3=svh_one_lane 1.4=svh_top_1600 1.6=svh_one_lane 1.7=svh_top_1600
RELEASE ?= 1.1
RELEASE_COMMIT = $(patsubst $(RELEASE)=%,%,$(filter $(RELEASE)=%,$(RELEASES)))
RELEASE_DIR = build/release_$(RELEASE)
# The flow repeats exactly only at a fixed thread count: every release was built at eight threads, and is rebuilt
# at eight, so that the rebuild equals the released layout. A release whose digests are listed in
# releases/NAME.digests must rebuild to them, or the rule fails.
RELEASE_CORES ?= 8
.PHONY: release-layout

release-layout: $(RELEASE_DIR)/final.def

build/release_%/final.def:
	@commit=$(patsubst $*=%,%,$(filter $*=%,$(RELEASES))); \
	level=$(patsubst $*=%,%,$(filter $*=%,$(RELEASE_LEVELS))); \
	if [ -z "$$commit" ]; then echo "release-layout: no release $* in RELEASES"; exit 1; fi; \
	if ! git cat-file -e "$$commit^{commit}" 2>/dev/null; then \
		echo "release-layout: commit $$commit of release $* is not in this clone, so its layout can't be built"; \
		exit 2; fi; \
	rm -rf $(@D) && mkdir -p $(@D) && git worktree prune && \
	git worktree add --detach $(@D)/src $$commit && \
	$(MAKE) -C $(@D)/src synth gds NUM_CORES=$(RELEASE_CORES) $${level:+LEVEL=$$level} && \
	for file in final.odb final.def final.v final.gds 1_synth.v; do \
		cp $(@D)/src/build/$${level:-svh_top}/$$file $(@D)/; done && \
	echo "release-layout: release $* of $${level:-svh_top} built from commit $$(git -C $(@D)/src rev-parse HEAD)," \
		"$(RELEASE_CORES) threads" | tee $(@D)/commit.txt && \
	if [ -f releases/$*.digests ]; then \
		$(PYTHON) scripts/release_digests.py --dir $(@D) --check releases/$*.digests | sed 's/^/release-layout: /' && \
		echo "release-layout: release $* equals the released layout" | tee -a $(@D)/commit.txt || \
		{ echo "release-layout: release $* differs from the released layout"; rm -f $(@D)/final.def; exit 1; }; \
	fi

# Pin table, generated once from the final layout of the release that froze the pins
PIN_RELEASE := 1.1
PIN_COMMIT := $(patsubst $(PIN_RELEASE)=%,%,$(filter $(PIN_RELEASE)=%,$(RELEASES)))
.PHONY: pin-table check-frozen

ifeq ($(LEVEL),)
pin-table: build/release_$(PIN_RELEASE)/final.def scripts/pin_table.py
	$(PYTHON) scripts/pin_table.py $< --release $(PIN_RELEASE) \
		--commit $(PIN_COMMIT) --out flow/pin_table.csv
endif

# Sign-off's frozen check alone: the main line against the release that froze the pins, an ECO against its base
ifeq ($(ECO),)
FROZEN_START := build/release_$(PIN_RELEASE)/final.def
else
FROZEN_START := $(BASE_DIR)/final.def
endif

check-frozen: $(BUILD_DIR)/final.def $(FROZEN_START) $(SIGNOFF_INPUTS)
	signoff run $(SIGNOFF_CONFIG) --only frozen --out $(SIGNOFF_OUT)_frozen

# Final DEF and GDS against the digests of the release that the build makes: 1.5 on the main line, the ECO's own
RELEASE_DIGESTS := releases/$(if $(ECO),$(ECO),$(if $(LEVEL),$(LEVEL_RELEASE),$(MAIN_RELEASE))).digests
.PHONY: check-digests
check-digests: $(BUILD_DIR)/final.def $(BUILD_DIR)/final.gds
	$(PYTHON) scripts/release_digests.py --dir $(BUILD_DIR) --check $(RELEASE_DIGESTS)

# Layout picture for the README; another level's pictures carry its name
PICTURE_PREFIX := $(if $(LEVEL),$(LEVEL)_)
doc/$(PICTURE_PREFIX)layout.png: $(BUILD_DIR)/final.def scripts/layout_picture.py
	$(KLAYOUT) -zz -r scripts/layout_picture.py -rd def_file=$(BUILD_DIR)/final.def -rd png_file=$@ \
		-rd platform=$(FLOW_HOME)/platforms/asap7

picture: doc/$(PICTURE_PREFIX)layout.png

# Floorplan picture for the README, from the final DEF of a build folder
FLOORPLAN_BUILD ?= $(BUILD_DIR)
PYTHON_EXE ?= $(PYTHON)
doc/$(PICTURE_PREFIX)floorplan.png: $(FLOORPLAN_BUILD)/final.def scripts/floorplan_picture.py
	$(PYTHON_EXE) scripts/floorplan_picture.py $(FLOORPLAN_BUILD) --out $@ --platform $(FLOW_HOME)/platforms/asap7 \
		$(if $(WRAPPER_INSTANCE),--wrapper $(WRAPPER_INSTANCE))

floorplan-picture: doc/$(PICTURE_PREFIX)floorplan.png

.PHONY: floorplan-picture

# Hand-off views of the final layout
# Each timing model is written in a session of its own mode and corner. The functional session at SS also writes
# the parasitics, the functional constraints and the layout tool's abstract, and the shift and capture sessions
# at SS the constraints of their mode.
VIEWS_DIR := $(BUILD_DIR)/views
VIEW_SCRATCH := $(BUILD_DIR)/views_scratch
VIEW_MODELS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib $(VIEWS_DIR)/$(DESIGN)_shift_$(corner).lib \
	$(VIEWS_DIR)/$(DESIGN)_capture_$(corner).lib)
VIEW_FILES := $(VIEW_MODELS) $(VIEW_MODELS:.lib=_clocks.csv) $(VIEWS_DIR)/duplication.csv \
	$(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .lef .v .spef _func.sdc _shift.sdc _capture.sdc _scan.json _spares.csv)
ABSTRACT_EDGE := 0.2
# Kit library of the budgets' driver cell (BUFx4_ASAP7_75t_R) at each corner
VIEW_DRIVER_LIBS := $(foreach corner,$(VIEW_CORNERS),$(corner)=$(firstword $(sort \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(corner)_nldm_*.lib*))))

.PHONY: check-views

$(BUILD_DIR)/stamps/views: $(BUILD_DIR)/final.odb FORCE
	$(call stamp,$< $(VIEW_SCRIPTS) $(FLOW_SDC) $(SHIFT_SDC) $(CAPTURE_SDC),)

$(VIEWS_DIR)/$(DESIGN)_shift_%.lib: $(BUILD_DIR)/stamps/views
	@mkdir -p $(@D)
	$(call timed,8_views_shift_$*,env VIEW_MODE=shift VIEW_CORNER=$* $(call layout,flow/views.tcl))

$(VIEWS_DIR)/$(DESIGN)_capture_%.lib: $(BUILD_DIR)/stamps/views
	@mkdir -p $(@D)
	$(call timed,8_views_capture_$*,env VIEW_MODE=capture VIEW_CORNER=$* $(call layout,flow/views.tcl))

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(BUILD_DIR)/stamps/views
	@mkdir -p $(@D)
	$(call timed,8_views_func_$*,env VIEW_MODE=func VIEW_CORNER=$* $(call layout,flow/views.tcl))

$(VIEW_MODELS:.lib=_clocks.csv): %_clocks.csv: %.lib

$(VIEWS_DIR)/$(DESIGN).spef $(VIEWS_DIR)/$(DESIGN)_func.sdc $(VIEW_SCRATCH)/abstract.lef: $(VIEWS_DIR)/$(DESIGN)_SS.lib

$(VIEWS_DIR)/$(DESIGN)_shift.sdc: $(VIEWS_DIR)/$(DESIGN)_shift_SS.lib

$(VIEWS_DIR)/$(DESIGN)_capture.sdc: $(VIEWS_DIR)/$(DESIGN)_capture_SS.lib

# Abstract with the supply straps as pins
$(BUILD_DIR)/stamps/abstract: FORCE
	$(call stamp,scripts/abstract_lef.py flow/settings.tcl $(LEVEL_SETTINGS),ABSTRACT_EDGE=$(ABSTRACT_EDGE))

$(VIEWS_DIR)/$(DESIGN).lef: $(VIEW_SCRATCH)/abstract.lef $(BUILD_DIR)/final.def $(BUILD_DIR)/stamps/abstract
	$(call timed,8_views_lef,$(PYTHON) scripts/abstract_lef.py --abstract $< --def $(BUILD_DIR)/final.def \
		$(addprefix --settings ,flow/settings.tcl $(LEVEL_SETTINGS)) --edge $(ABSTRACT_EDGE) --out $@)
	@grep '^abstract: wrote' $(BUILD_DIR)/logs/8_views_lef.log

# Scan chains, shift clocks and held controls
$(VIEWS_DIR)/$(DESIGN)_scan.json: $(BUILD_DIR)/final.v scripts/scan_description.py scripts/scan_chains.py \
		$(SHIFT_SDC) $(CAPTURE_SDC) $(FLOW_SDC)
	@mkdir -p $(@D)
	$(call timed,8_views_scan,$(PYTHON) scripts/scan_description.py $< --design $(DESIGN) \
		--shift-sdc $(SHIFT_SDC) --capture-sdc $(CAPTURE_SDC) --func-sdc $(FLOW_SDC) --out $@)
	@tail -1 $(BUILD_DIR)/logs/8_views_scan.log

# Layout, netlist and duplication list as the flow wrote them
$(VIEWS_DIR)/$(DESIGN).gds: $(BUILD_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).v: $(BUILD_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/duplication.csv: $(BUILD_DIR)/final.odb $(PLACED_DB)
	@mkdir -p $(@D)
	cp $(PLACED_DIR)/reports/duplication.csv $@

# Spare cells with their places and tie nets, and with the function and nets of each spare that a fix uses
ifeq ($(ECO),)
SPARE_PATCH :=
else
SPARE_PATCH := $(BUILD_DIR)/metal_fix_patch.csv
$(SPARE_PATCH): $(BUILD_DIR)/final.odb
endif

$(VIEWS_DIR)/$(DESIGN)_spares.csv: $(BUILD_DIR)/final.def scripts/spare_table.py $(SPARE_PATCH)
	@mkdir -p $(@D)
	$(PYTHON) scripts/spare_table.py --def $< $(addprefix --lef ,$(KIT_LEFS)) $(addprefix --patch ,$(SPARE_PATCH)) \
		--out $@

# Manifest with the commit of the tree
# The stamps rebuild the final layout whenever an input of the flow changes, so the flow inputs of this
# commit are those of the run. Files that no view rule writes are removed first, so that no view of an
# earlier layout is handed off with these.
$(VIEWS_DIR)/manifest.txt: $(VIEW_FILES)
	@cd $(VIEWS_DIR) && for file in *; do \
		case " $(notdir $(VIEW_FILES) $@) " in *" $$file "*) ;; *) rm -v "$$file" ;; esac; done
	@{ echo "# Hand-off views of $(DESIGN)"; \
	echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- || echo -dirty)"; \
	cd $(VIEWS_DIR) && sha256sum $(notdir $(VIEW_FILES)); } > $@
	@grep '^commit' $@

views: $(VIEWS_DIR)/manifest.txt

# Ports, edges, layers, clocks and port budgets across the views
check-views: $(VIEWS_DIR)/manifest.txt
	$(PYTHON) scripts/check_views.py --views $(VIEWS_DIR) --design $(DESIGN) --corners $(VIEW_CORNERS) \
		$(addprefix --settings ,flow/settings.tcl $(LEVEL_SETTINGS)) --config $(SIGNOFF_CONFIG) $(addprefix --driver-lib ,$(VIEW_DRIVER_LIBS)) \
		--def $(BUILD_DIR)/final.def $(addprefix --lef ,$(KIT_LEFS))

# Worst setup path of each port interface on the final layout at the slow corner, with the views' parasitics
PORT_PATHS_REPORT := $(BUILD_DIR)/reports/port_paths.txt
.PHONY: port-paths
port-paths: $(BUILD_DIR)/final.odb $(VIEWS_DIR)/$(DESIGN).spef flow/port_paths.tcl
	@mkdir -p $(BUILD_DIR)/reports
	env STAGE_DB=$(BUILD_DIR)/final.odb STAGE_SPEF=$(VIEWS_DIR)/$(DESIGN).spef $(call layout,flow/port_paths.tcl) \
		> $(PORT_PATHS_REPORT) 2>&1 || { tail -20 $(PORT_PATHS_REPORT); exit 1; }
	@grep '^port_paths:' $(PORT_PATHS_REPORT)

# Placed timing at the slow corner
$(BUILD_DIR)/stamps/report_place: $(BUILD_DIR)/3_place.odb FORCE
	$(call stamp,$< flow/settings.tcl flow/report.tcl $(FLOW_SDC),)

$(BUILD_DIR)/reports/3_place_timing.rpt: $(BUILD_DIR)/stamps/report_place
	@mkdir -p $(@D)
	env STAGE_DB=$(BUILD_DIR)/3_place.odb $(call layout,flow/report.tcl) > $@ 2>&1
	@grep -E '^(report:|worst slack|tns|wns)' $@

report-place: $(BUILD_DIR)/reports/3_place_timing.rpt

ifeq ($(ECO),)
flow-place: report-place check-floorplan check-duplication
else
flow-place: check-floorplan check-duplication
endif

# Clock gating of the registers on the workload of a power run
# The power run simulates the workload on the final netlist, and its activity gives each gate's enabled duty.
POWER_RUN ?= build/signoff/power
.PHONY: clock-gate-report

$(POWER_RUN)/activity/activity.tcl: $(BUILD_DIR)/final.def $(SIGNOFF_INPUTS)
	signoff run $(SIGNOFF_CONFIG) --only power --out $(POWER_RUN)

clock-gate-report: $(BUILD_DIR)/1_synth.v $(POWER_RUN)/activity/activity.tcl
	$(PYTHON) scripts/clock_gate_report.py $< $(POWER_RUN)/activity/activity.tcl \
		--power $(POWER_RUN)/power/instances.tsv --csv $(BUILD_DIR)/reports/clock_gates.csv

# Floorplan and scan targets
check-floorplan: $(PLACED_DB)
	$(PYTHON) scripts/check_floorplan.py $(addprefix --settings ,flow/settings.tcl $(LEVEL_SETTINGS)) \
		--floorplan $(PLACED_DIR)/2_floorplan.def \
		--placed $(PLACED_DIR)/3_place.def $(addprefix --lef ,$(KIT_LEFS))

check-floorplan-rejects:
	@if $(PYTHON) scripts/check_floorplan.py $(addprefix --settings ,flow/settings.tcl $(LEVEL_SETTINGS)) --floorplan tests/cases/floorplan_bad.def \
		--placed tests/cases/floorplan_bad.def $(addprefix --lef ,$(KIT_LEFS)); then \
		echo "check-floorplan-rejects: the bad floorplan passed"; exit 1; \
	else echo "check-floorplan-rejects: the bad floorplan was rejected, as it must be"; fi

clean-flow:
	rm -rf $(BUILD_DIR)

# Model and function checks, on the checkout or an ECO's patched copy
test-model: $(SIGNOFF_INPUTS)
	cd $(if $(SRC_ROOT),$(SRC_ROOT),.) && $(PYTHON) -m pytest -q -p no:cacheprovider tests

signoff-function: $(SIGNOFF_INPUTS)
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_FUNCTION_CHECKS) $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES)) \
		--out $(SIGNOFF_FUNCTION_OUT)

# Constraints and taps on the placed design
signoff-early: $(PLACED_DB) $(SIGNOFF_INPUTS)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DIR)/3_place.def $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES)) \
		--out $(SIGNOFF_OUT)_early

# Router violations and negative slack of the routed design, unless pending
ifeq ($(ECO),)
ROUTE_LOGS := $(BUILD_DIR)/logs/5_route.log $(BUILD_DIR)/logs/6_eco.log
FINAL_LOG := $(BUILD_DIR)/logs/6_leakage.log
else
ROUTE_LOGS := $(BUILD_DIR)/logs/6_fix_route.log
FINAL_LOG := $(BUILD_DIR)/logs/6_fix_final.log
endif

check-route: $(BUILD_DIR)/final.odb
	$(PYTHON) scripts/check_route.py --route-log $(ROUTE_LOGS) --final-log $(FINAL_LOG)

check-route-rejects:
	@if $(PYTHON) scripts/check_route.py --route-log tests/cases/route/route.log --final-log tests/cases/route/final.log; \
	then echo "check-route-rejects: the failing route passed"; exit 1; \
	else echo "check-route-rejects: the failing route was rejected, as it must be"; fi

# Whole sign-off from a clean build, then the project's own checks
# make signoff builds release 1.1, whose layout starts the main line's frozen check, the main line (release 1.5),
# every ECO in ECOS (none at release 1.5) and the other levels, each final layout checked against its release's
# digests. The main line comes first, because its final layout also starts the frozen checks of the ECOs and of the
# speed grade. Sign-off then
# runs on the configuration of the main line, of each ECO and of each other level, each with its own --out, one
# after the other: two runs side by side at seven cores each took 44 of the machine's 47 GB within seven minutes
# and had to be stopped, so SIGNOFF_SIDE_BY_SIDE=1 is only for a machine with more memory. SIGNOFF_ARGS=--record
# renews runs/signoff.csv after a change that moves the figures; each configuration writes its own rows. The
# project's own checks follow on each build, with an ECO's views, wiring and mask checks and their reject cases.
SIGNOFF_ARGS ?=
SIGNOFF_SIDE_BY_SIDE ?= 0
SIGNOFF_JOBS ?= $(if $(filter 1,$(SIGNOFF_SIDE_BY_SIDE)),-j 7)
# A level's build is held to its digests once RELEASE_LEVELS names its release
level_digests = $(if $(filter %=$(1),$(RELEASE_LEVELS)),check-digests)
ECO_BUILD_TARGETS := eco-tree synth gds check-digests views check-views check-route memory-clock
ECO_CHECKS := test-model verify check-equivalence compare-wiring compare-masks check-views-rejects \
	check-wiring-rejects check-masks-rejects
LEVEL_BUILD_TARGETS = level-tree synth gds $(call level_digests,$(1)) views check-views check-route memory-clock \
	frozen-start
LEVEL_CHECKS := test-model verify check-floorplan check-duplication check-equivalence
.PHONY: signoff signoff-all

# The other levels are built one after the other beside the ECOs, so that at most two layouts of eight threads run
# at once. With no ECO they are built one after the other alone.
signoff:
	rm -rf build/$(DESIGN) $(addprefix build/eco_,$(ECOS)) $(addprefix build/,$(LEVELS)) build/signoff/full \
		$(addprefix build/signoff/eco_,$(ECOS)) $(addprefix build/signoff/,$(LEVELS))
	@mkdir -p build
	$(MAKE) release-layout RELEASE=$(PIN_RELEASE) > build/release_$(PIN_RELEASE).log 2>&1 & release=$$!; \
	$(MAKE) synth gds check-digests views check-views check-route memory-clock; status=$$?; \
	wait $$release || { tail -20 build/release_$(PIN_RELEASE).log; exit 1; }; \
	grep '^release-layout:' build/release_$(PIN_RELEASE).log; exit $$status
	{ status=0; $(foreach level,$(LEVELS),$(MAKE) LEVEL=$(level) $(call LEVEL_BUILD_TARGETS,$(level)) \
		> build/build_$(level).log 2>&1 || status=1;) exit $$status; } & levels=$$!; \
	status=0; for eco in $(ECOS); do $(MAKE) ECO=$$eco $(ECO_BUILD_TARGETS) || status=1; done; \
	wait $$levels || status=1; \
	for level in $(LEVELS); do echo "signoff: build of $$level"; tail -3 build/build_$$level.log; done; exit $$status
	$(MAKE) signoff-all; status=$$?; \
	$(MAKE) verify check-floorplan check-duplication check-equivalence LATENCY_REPORT=build/signoff/full/report.json \
	&& for eco in $(ECOS); do $(MAKE) ECO=$$eco $(ECO_CHECKS) LATENCY_REPORT=build/signoff/eco_$$eco/report.json \
		|| exit 1; done \
	&& for level in $(LEVELS); do $(MAKE) LEVEL=$$level $(LEVEL_CHECKS) \
		LATENCY_REPORT=build/signoff/$$level/report.json || exit 1; done && exit $$status

# Sign-off of the main line, of each ECO and of each other level on the builds that are there
SIGNOFF_RUNS := svh_top:build/signoff/full $(foreach eco,$(ECOS),svh_top_eco:build/signoff/eco_$(eco)) \
	$(foreach level,$(LEVELS),$(level):build/signoff/$(level))
signoff-all:
	@status=0; pids=; \
	for run in $(SIGNOFF_RUNS); do \
		config=signoff/$${run%%:*}.toml; out=$${run#*:}; mkdir -p $$(dirname $$out); \
		echo "signoff-all: signoff run $$config $(SIGNOFF_JOBS) --out $$out $(SIGNOFF_ARGS)"; \
		if [ "$(SIGNOFF_SIDE_BY_SIDE)" = 1 ]; then \
			signoff run $$config $(SIGNOFF_JOBS) --out $$out $(SIGNOFF_ARGS) > $$out.log 2>&1 & pids="$$pids $$!"; \
		else signoff run $$config $(SIGNOFF_JOBS) --out $$out $(SIGNOFF_ARGS) > $$out.log 2>&1 || status=1; fi; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for run in $(SIGNOFF_RUNS); do out=$${run#*:}; echo "signoff-all: $$out"; \
		grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF)' $$out.log | sed 's/^/    /'; done; \
	exit $$status

# Continuous integration
# CI runs in lanes of fixed thread counts, 15 in all, as doc/verification.rst (Continuous integration) tabulates.
# The layout lane builds the four configurations one after the other at eight threads, the count at which every
# release repeats, and then splits into two lanes of four. The other lanes run the function runs, the early runs
# and the own checks as their inputs are built. A step waits for the steps whose results it reads, and is recorded
# as failed without running when one of them failed.
# Only one make at a time may work in a build folder, since every make stamps the stages that it reads. The copies
# of the tree are therefore made before the lanes start and taken as made afterwards (LEVEL_TREE_READY=1, and -o for
# the ECO's copy), the ECO's makes leave the main line's stages alone (BASE_READY=1), and an early run reads the
# placement beside the flow without stamping it (PLACED_DB empty).
CI_LOGS := build/ci
CI_FUNCTION_CHECKS := lock,design,bench,mutants,coverage
# Thread pins of the lanes of four and of three
CI_FOUR := SIGNOFF_CORES=4 VERIFY_THREADS=4
CI_THREE := SIGNOFF_CORES=3 VERIFY_THREADS=3
# An early run spends most of its time in one timing session of one thread: 855 s at three cores on svh_top, with
# the machine's load near one. Each runs on its own as soon as its placement is there.
CI_TWO := SIGNOFF_CORES=2 VERIFY_THREADS=2
# Make arguments of the two levels
CI_SPEED_GRADE := LEVEL=svh_top_1600 LEVEL_TREE_READY=1
CI_ONE_LANE := LEVEL=svh_one_lane LEVEL_TREE_READY=1
CI_FUNCTION := test-model signoff-function SIGNOFF_FUNCTION_CHECKS=$(CI_FUNCTION_CHECKS)
CI_STEPS := place_svh_top layout_svh_top place_svh_top_1600 layout_svh_top_1600 place_svh_one_lane \
	layout_svh_one_lane function_svh_top function_svh_top_1600 function_svh_one_lane early_svh_top \
	early_svh_top_1600 early_svh_one_lane checks_svh_top checks_svh_top_1600 checks_svh_one_lane
# Lines of the step logs that the summary shows
CI_SUMMARY_FUNCTION := PASS|FAIL|SIGNOFF|[0-9]+ passed|[0-9]+ failed
CI_SUMMARY_LAYOUT := route:|final:|check_route: [0-9]|check_floorplan: [0-9]|release_digests:|equivalence:
CI_SUMMARY_CHECKS := reset_tb: PASS|scan_tb: all|check_latency: first|connectivity:|check-[a-z-]+:

ci:
	rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@for tree in "LEVEL=svh_top_1600 level-tree" "LEVEL=svh_one_lane level-tree"; do \
		echo "ci: make $$tree"; \
		$(MAKE) $$tree > $(CI_LOGS)/trees.log 2>&1 || { tail -20 $(CI_LOGS)/trees.log; exit 1; }; done
	@begin=$$(date +%s); \
	step() { \
		name=$$1; after=$$2; shift 2; \
		for previous in $$after; do \
			until tail -1 $(CI_LOGS)/$$previous.log 2>/dev/null | grep -q '^exit'; do sleep 10; done; \
			if ! tail -1 $(CI_LOGS)/$$previous.log | grep -qx 'exit 0'; then \
				printf 'ci: not run, since %s failed\nexit 1\n' $$previous > $(CI_LOGS)/$$name.log; \
				echo "ci: $$name not run, since $$previous failed"; return; fi; \
		done; \
		start=$$(date +%s); echo "ci: $$name started at $$((start - begin)) s"; \
		$(MAKE) "$$@" > $(CI_LOGS)/$$name.log 2>&1; status=$$?; \
		echo "ci: $$name ended with exit $$status after $$(($$(date +%s) - start)) s"; \
		echo "exit $$status" >> $(CI_LOGS)/$$name.log; }; \
	( step place_svh_top "" flow-place; \
	  ( step early_svh_top place_svh_top $(CI_TWO) signoff-early PLACED_DB= ) & \
	  step layout_svh_top place_svh_top route gds check-route check-digests; \
	  step place_svh_top_1600 "" $(CI_SPEED_GRADE) flow-place; \
	  ( step early_svh_top_1600 place_svh_top_1600 $(CI_TWO) $(CI_SPEED_GRADE) signoff-early PLACED_DB= ) & \
	  step layout_svh_top_1600 place_svh_top_1600 $(CI_SPEED_GRADE) route check-route \
		$(call level_digests,svh_top_1600); \
	  step place_svh_one_lane "" $(CI_ONE_LANE) flow-place; \
	  ( step early_svh_one_lane place_svh_one_lane $(CI_TWO) $(CI_ONE_LANE) signoff-early PLACED_DB= ) & \
	  step layout_svh_one_lane place_svh_one_lane $(CI_ONE_LANE) route check-route $(call level_digests,svh_one_lane); \
	  ( step checks_svh_top_1600 "layout_svh_top_1600 function_svh_top_1600" $(CI_FOUR) $(CI_SPEED_GRADE) \
		check-equivalence verify check-level-rejects check-frozen-start-rejects ) & \
	  step checks_svh_one_lane "layout_svh_one_lane function_svh_one_lane" $(CI_FOUR) $(CI_ONE_LANE) \
		check-equivalence verify check-level-rejects check-frozen-start-rejects; \
	  wait ) & \
	( step function_svh_top "" $(CI_FOUR) $(CI_FUNCTION); \
	  step checks_svh_top "layout_svh_top function_svh_top" $(CI_FOUR) check-equivalence verify verify-rejects ) & \
	( step function_svh_one_lane "" $(CI_THREE) $(CI_ONE_LANE) $(CI_FUNCTION); \
	  step function_svh_top_1600 "" $(CI_THREE) $(CI_SPEED_GRADE) $(CI_FUNCTION) ) & \
	wait; \
	echo "ci: all steps ended after $$(($$(date +%s) - begin)) s"; \
	status=0; for name in $(CI_STEPS); do log=$(CI_LOGS)/$$name.log; \
		if tail -1 $$log 2>/dev/null | grep -qx 'exit 0'; then echo "ci: $$name passed"; \
			grep -E '^($(CI_SUMMARY_FUNCTION)|$(CI_SUMMARY_LAYOUT)|$(CI_SUMMARY_CHECKS))' $$log | sed 's/^/    /'; \
		else echo "ci: $$name FAILED"; tail -40 $$log 2>/dev/null | sed 's/^/    /'; status=1; fi; \
	done; exit $$status

# Verification scripts outside sign-off
-include verify.mk
