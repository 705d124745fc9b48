# Verification scripts outside sign-off

VERIFY_DIR := build/verify$(if $(ECO),_eco_$(ECO))$(if $(LEVEL),_$(LEVEL))
REJECT_DIR := $(VERIFY_DIR)/rejects
SCAN_SEED ?= 1
KIT_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
OWN_MODELS := rtl/sim/ICGx1_ASAP7_75t_R.v rtl/sim/fakeram_256x128.v rtl/sim/fakeregfile_128x64.v
VT_SHARE_INPUT = $(BUILD_DIR)/final.def
# RTL file list of the block under test, and the macro that names its top in the own benches (a level's wrapper)
DUT_RTL_LIST ?= rtl/files.f
DUT_DEFINE ?=
# Test cases and design description of the block under test, in the checkout or a copy
DUT_CASES ?= tests/cases
DUT_DESIGN ?= design.json
# Core period of the testbench runs: the first clock of the block's design description, a level's own period
BENCH_PERIOD_NS = $(or $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
	$(DUT_DESIGN)),$(error no core period in $(DUT_DESIGN)))

.PHONY: check-reset-x check-reset-x-rejects check-scan check-scan-rejects check-slvt check-slvt-rejects \
	verify verify-rejects

# Reset in four states on the RTL
check-reset-x: $(SIGNOFF_INPUTS)
	@mkdir -p $(VERIFY_DIR)
	$(call simulate_rtl,svh_reset_tb,$(SRC_ROOT)$(DUT_RTL_LIST) $(SRC_ROOT)rtl/sim.f,$(SRC_ROOT)tb/svh_reset_tb.sv \
		$(call simulate_define,$(DUT_DEFINE))) \
		> $(VERIFY_DIR)/reset_x.log 2>&1 \
		|| { tail -20 $(VERIFY_DIR)/reset_x.log; exit 1; }
	@grep '^reset_tb:' $(VERIFY_DIR)/reset_x.log
	@grep -q '^reset_tb: PASS' $(VERIFY_DIR)/reset_x.log

check-reset-x-rejects:
	@mkdir -p $(REJECT_DIR)
	@if $(call simulate_rtl,svh_reset_tb,rtl/files.f rtl/sim.f,tb/svh_reset_tb.sv \
		$$(cat tests/cases/reset_x/no_core_reset.args)) > $(REJECT_DIR)/reset_x.log 2>&1; then \
		echo "check-reset-x-rejects: the unreset core passed"; exit 1; fi
	@grep -m 3 'core edge .* unknown' $(REJECT_DIR)/reset_x.log \
		|| { echo "check-reset-x-rejects: failed without an unknown output"; tail -20 $(REJECT_DIR)/reset_x.log; exit 1; }
	@echo "check-reset-x-rejects: the unreset core was rejected, as it must be"

# Shift through every chain of a netlist: netlist, output prefix
# The chain table and cell models are derived from the netlist itself, so the same steps serve the bad cases.
define scan_shift
$(PYTHON) scripts/scan_chains.py $(1) --table $(2).chains && \
$(PYTHON) scripts/cell_models.py --netlist $(1) --kit $(KIT_CELL_MODELS) \
	$(addprefix --own ,$(basename $(notdir $(OWN_MODELS)))) --out $(2)_cells.v && \
{ $(call simulate_netlist,svh_scan_tb,tb/svh_scan_tb.sv $(1) $(2)_cells.v $(OWN_MODELS) \
	+chains=$(2).chains +seed=$(SCAN_SEED) $(call simulate_define,$(3))) > $(2)_shift.log 2>&1; status=$$?; grep '^scan_tb:' $(2)_shift.log; \
	[ $$status -eq 0 ] && grep -q '^scan_tb: all 16 chains PASS' $(2)_shift.log || { tail -3 $(2)_shift.log; exit 1; }; }
endef

$(VERIFY_DIR)/final.v: $(BUILD_DIR)/final.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	$(call write_netlist,$<,$@) > $(VERIFY_DIR)/write_netlist.log 2>&1 || { tail -20 $(VERIFY_DIR)/write_netlist.log; exit 1; }
	@grep '^write_netlist:' $(VERIFY_DIR)/write_netlist.log

check-scan: $(VERIFY_DIR)/final.v
	@$(call scan_shift,$<,$(VERIFY_DIR)/final,$(DUT_DEFINE))

# Two bad netlists: a scan enable tied low in chain 5, which only the shift shows, and an open scan input in chain 9
check-scan-rejects:
	@mkdir -p $(REJECT_DIR)
	@if ( $(call scan_shift,tests/cases/scan/scan_enable_tied.v,$(REJECT_DIR)/scan_enable_tied) ) \
		> $(REJECT_DIR)/scan_enable_tied.log 2>&1; then \
		echo "check-scan-rejects: the tied scan enable passed"; exit 1; fi
	@grep -E '^scan_tb: chain 5, .*FAIL' $(REJECT_DIR)/scan_enable_tied.log \
		|| { echo "check-scan-rejects: chain 5 was not the one to fail"; tail -20 $(REJECT_DIR)/scan_enable_tied.log; exit 1; }
	@if ( $(call scan_shift,tests/cases/scan/scan_in_open.v,$(REJECT_DIR)/scan_in_open) ) \
		> $(REJECT_DIR)/scan_in_open.log 2>&1; then \
		echo "check-scan-rejects: the open scan input passed"; exit 1; fi
	@grep -E '^scan_chains: FAIL chain 9: broken' $(REJECT_DIR)/scan_in_open.log \
		|| { echo "check-scan-rejects: chain 9 was not found broken"; tail -20 $(REJECT_DIR)/scan_in_open.log; exit 1; }
	@echo "check-scan-rejects: both broken chains were rejected, as they must be"

# SLVT share of the latest placed or routed design
check-slvt: $(VT_SHARE_INPUT)
	$(PYTHON) scripts/check_vt_share.py $(VT_SHARE_INPUT)

check-slvt-rejects:
	@if $(PYTHON) scripts/check_vt_share.py tests/cases/vt_share/slvt_heavy.def; then \
		echo "check-slvt-rejects: the SLVT-heavy placement passed"; exit 1; \
	else echo "check-slvt-rejects: the SLVT-heavy placement was rejected, as it must be"; fi

verify: check-reset-x check-scan check-slvt check-port-clock check-latency check-connectivity macro-duty

verify-rejects: check-reset-x-rejects check-scan-rejects check-slvt-rejects check-port-clock-rejects \
	check-latency-rejects check-duplication-rejects check-route-rejects check-floorplan-rejects check-connectivity-rejects check-clones-rejects \
	check-views-rejects check-bench-rejects check-macro-duty-rejects


include tools/equivalence.mk

NETLIST ?= $(BUILD_DIR)/final.v
EQUIVALENCE_JOB = $(basename $(notdir $(NETLIST)))
PORT_CLOCK_DB ?= $(BUILD_DIR)/final.odb
PORT_INTERFACES := cmd_ fill_ out_ ring_
PORT_CLOCK_MAX_SKEW ?=
LATENCY_REPORT ?= $(SIGNOFF_FUNCTION_OUT)/report.json

.PHONY: check-equivalence check-equivalence-rejects check-clones-rejects check-port-clock check-port-clock-rejects \
	check-latency check-latency-rejects

# Equivalence of a layout netlist with the RTL, scan held off
# The scan outputs come off a copy of the netlist, as they came off the reference. Registers that placement
# duplicated are merged back into their originals once their inputs are seen to come from the same nets: the
# checker cannot relate a copy that powers up apart from its original, and gave no answer in 20 minutes.
check-equivalence: $(NETLIST) $(BUILD_DIR)/1_synth.v
	@mkdir -p $(EQUIVALENCE_DIR)/$(EQUIVALENCE_JOB) $(VERIFY_DIR)
	@$(PYTHON) scripts/remove_ports.py --top $(DESIGN) --port scan_out $< $(VERIFY_DIR)/$(EQUIVALENCE_JOB)_no_scan_out.v
	@$(PYTHON) scripts/merge_clones.py $(VERIFY_DIR)/$(EQUIVALENCE_JOB)_no_scan_out.v \
		$(EQUIVALENCE_DIR)/$(EQUIVALENCE_JOB)/netlist.v
	@$(call prove_equivalent,$(EQUIVALENCE_JOB))

# The gate before the first output data register complemented
# The check must end with a difference (exit 1), because no answer (exit 2) would not show that it finds one.
check-equivalence-rejects: $(NETLIST) $(BUILD_DIR)/1_synth.v
	@mkdir -p $(REJECT_DIR) $(EQUIVALENCE_DIR)/complement_gate
	@$(PYTHON) tests/cases/equivalence/complement_gate.py $< $(REJECT_DIR)/complement_gate.v
	@$(PYTHON) scripts/remove_ports.py --top $(DESIGN) --port scan_out $(REJECT_DIR)/complement_gate.v \
		$(REJECT_DIR)/complement_gate_no_scan_out.v
	@$(PYTHON) scripts/merge_clones.py $(REJECT_DIR)/complement_gate_no_scan_out.v \
		$(EQUIVALENCE_DIR)/complement_gate/netlist.v
	@status=0; $(call prove_equivalent,complement_gate) || status=$$?; \
	if [ $$status -eq 0 ]; then echo "check-equivalence-rejects: the complemented gate passed"; exit 1; fi; \
	if [ $$status -ne 1 ]; then echo "check-equivalence-rejects: exit $$status, not a difference"; exit 1; fi
	@echo "check-equivalence-rejects: the complemented gate was rejected, as it must be"

# A copy fed from another net than its original
check-clones-rejects:
	@mkdir -p $(REJECT_DIR)
	@if $(PYTHON) scripts/merge_clones.py tests/cases/equivalence/clone_mismatch.v $(REJECT_DIR)/clone_mismatch.v \
		> $(REJECT_DIR)/clone_mismatch.log 2>&1; then echo "check-clones-rejects: the mismatched copy passed"; exit 1; fi
	@grep -q 'FAIL bad_reg_dup1: D from b against a' $(REJECT_DIR)/clone_mismatch.log \
		|| { echo "check-clones-rejects: failed for another reason"; cat $(REJECT_DIR)/clone_mismatch.log; exit 1; }
	@echo "check-clones-rejects: the mismatched copy was rejected, as it must be"

# Clock arrival and skew at the port registers of each interface, on a database with clock trees
check-port-clock: $(PORT_CLOCK_DB)
	@mkdir -p $(VERIFY_DIR)
	@$(call port_clock_table,$<,$(VERIFY_DIR)/port_clock.csv,$(PORT_INTERFACES)) > $(VERIFY_DIR)/port_clock.log 2>&1 \
		|| { tail -20 $(VERIFY_DIR)/port_clock.log; exit 1; }
	@grep '^port_clock:' $(VERIFY_DIR)/port_clock.log
	@$(PYTHON) scripts/check_port_clock.py $(VERIFY_DIR)/port_clock.csv --settings flow/settings.tcl \
		$(addprefix --interface ,$(PORT_INTERFACES)) $(if $(PORT_CLOCK_MAX_SKEW),--max-skew $(PORT_CLOCK_MAX_SKEW)) \
		--pending signoff/pending

# A table whose output registers spread over 42.7 ps
check-port-clock-rejects:
	@mkdir -p $(REJECT_DIR)
	@if $(PYTHON) scripts/check_port_clock.py tests/cases/port_clock/wide_skew.csv --settings flow/settings.tcl \
		$(addprefix --interface ,$(PORT_INTERFACES)) > $(REJECT_DIR)/port_clock.log 2>&1; then \
		echo "check-port-clock-rejects: the wide skew passed"; exit 1; fi
	@grep -E '^out_ .* FAIL$$' $(REJECT_DIR)/port_clock.log \
		|| { echo "check-port-clock-rejects: out_ was not the interface to fail"; cat $(REJECT_DIR)/port_clock.log; exit 1; }
	@echo "check-port-clock-rejects: the wide skew was rejected, as it must be"

# Function runs of the sign-off command, which give the bench's figures
$(SIGNOFF_FUNCTION_OUT)/report.json: $(SIGNOFF_INPUTS)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_FUNCTION_OUT)

# Command to first pixel: within the limit, and the same for every block
check-latency: $(LATENCY_REPORT)
	@$(PYTHON) scripts/check_latency.py $< --limits $(LIMITS)

# Two reports: every block a cycle late, and one block a cycle early
check-latency-rejects:
	@mkdir -p $(REJECT_DIR)
	@if $(PYTHON) scripts/check_latency.py tests/cases/latency/late.json > $(REJECT_DIR)/latency_late.log 2>&1; then \
		echo "check-latency-rejects: the late report passed"; exit 1; fi
	@grep 'over the limit' $(REJECT_DIR)/latency_late.log \
		|| { echo "check-latency-rejects: the late report failed for another reason"; exit 1; }
	@if $(PYTHON) scripts/check_latency.py tests/cases/latency/varying.json > $(REJECT_DIR)/latency_varying.log 2>&1; \
		then echo "check-latency-rejects: the varying report passed"; exit 1; fi
	@grep 'not the same for every block' $(REJECT_DIR)/latency_varying.log \
		|| { echo "check-latency-rejects: the varying report failed for another reason"; exit 1; }
	@echo "check-latency-rejects: both reports were rejected, as they must be"


DUPLICATION_CASES := tests/cases/duplication

.PHONY: check-duplication check-duplication-rejects

# Copies in the placed design, each no worse than its register before
check-duplication: $(PLACED_DB)
	$(PYTHON) scripts/check_duplication.py $(PLACED_DIR)/reports/duplication.csv $(PLACED_DIR)/3_place.def

# A list with a missing slack, a copy that is not placed and a copy that lost slack
check-duplication-rejects:
	@output=$$($(PYTHON) scripts/check_duplication.py $(DUPLICATION_CASES)/bad_list.csv $(DUPLICATION_CASES)/placed.def); \
	status=$$?; echo "$$output"; \
	if [ $$status -eq 0 ]; then echo "check-duplication-rejects: the bad list passed"; exit 1; fi; \
	for fault in 'slack before or after missing' 'not in the placed design' 'is worse than'; do \
		grep -q "FAIL .*$$fault" <<< "$$output" \
			|| { echo "check-duplication-rejects: no failure for '$$fault'"; exit 1; }; \
	done; \
	echo "check-duplication-rejects: the bad list was rejected, as it must be"

# Supply pins on no net and signal nets without wires in the final layout
.PHONY: check-connectivity check-connectivity-rejects
check-connectivity: $(BUILD_DIR)/final.odb
	@mkdir -p $(VERIFY_DIR)
	@$(call check_connectivity,$<) > $(VERIFY_DIR)/connectivity.log 2>&1; status=$$?; \
	grep '^connectivity:' $(VERIFY_DIR)/connectivity.log | head -5; exit $$status

# The placed design, which has no wires yet and cells added by repair with their supply pins still open
check-connectivity-rejects: $(PLACED_DB)
	@mkdir -p $(REJECT_DIR)
	@if $(call check_connectivity,$(PLACED_DIR)/3_place.odb) > $(REJECT_DIR)/connectivity.log 2>&1; then \
		echo "check-connectivity-rejects: the unrouted design passed"; exit 1; fi
	@grep -q '^connectivity: FAIL' $(REJECT_DIR)/connectivity.log \
		|| { echo "check-connectivity-rejects: failed for another reason"; tail -5 $(REJECT_DIR)/connectivity.log; exit 1; }
	@echo "check-connectivity-rejects: the unrouted design was rejected, as it must be"

# Views of a small stand-in that disagree: a pin on the wrong edge, a port missing from the slow model, a
# clock-to-output over its budget, spares that the table misstates and a scan description without capture mode.
# An ECO's copy of the cases (eco/1.2.1/views_cases.patch) also has spares that a fix uses, among them a free spare
# that drives a net and a used spare on another net than the table lists; the used spares that the table lists
# as wired must pass, and a spare table written from a layout that does not carry out its patch table must fail.
VIEW_CASES := $(SRC_ROOT)tests/cases/views
VIEW_FAULTS := 'out_tdata\[1\] is on the top edge on M5 in the abstract, planned on the right edge on M4' \
	'ring_out_data\[1\] is not in svh_top_SS.lib' 'out_tvalid misses its func budget at SS: output margin' \
	'spare spare_g0_dff_0 is missing from svh_top_spares.csv' \
	'spare spare_g0_xor2_0 is at (21.654, 79.38, .FN.) in svh_top_spares.csv' \
	'spare spare_g0_aoi22_0 input B2 is tied to spare_g0_low_0 in svh_top_spares.csv' \
	'spare spare_g0_nand2_1 output Y drives spare_g0_used' \
	'the scan description has no capture mode'
ifneq ($(ECO),)
VIEW_FAULTS += 'spare spare_g0_nor2_1 output Y drives fix_select, but svh_top_spares.csv lists it as free' \
	'spare spare_g0_or2_0 input B is on fix_decode_n in the netlist, on fix_select in svh_top_spares.csv'
endif
.PHONY: check-views-rejects
check-views-rejects: $(SIGNOFF_INPUTS)
	@mkdir -p $(REJECT_DIR)
	@if $(PYTHON) scripts/check_views.py --views $(VIEW_CASES) --design $(DESIGN) --corners SS \
		--settings flow/settings.tcl --config $(SIGNOFF_CONFIG) $(addprefix --driver-lib ,$(filter SS=%,$(VIEW_DRIVER_LIBS))) \
		--def $(VIEW_CASES)/spares/svh_top.def $(addprefix --lef ,$(KIT_LEFS)) \
		> $(REJECT_DIR)/views.log 2>&1; then echo "check-views-rejects: the disagreeing views passed"; exit 1; fi
	@for fault in $(VIEW_FAULTS); do \
		grep "FAIL $$fault" $(REJECT_DIR)/views.log \
			|| { echo "check-views-rejects: no failure for '$$fault'"; tail -20 $(REJECT_DIR)/views.log; exit 1; }; \
	done
ifneq ($(ECO),)
	@if grep -E 'FAIL spare spare_g0_(nand2_0|inv_0|mux2_0) ' $(REJECT_DIR)/views.log; then \
		echo "check-views-rejects: a used spare that the table lists as wired failed"; exit 1; fi
	@if $(PYTHON) scripts/spare_table.py --def $(VIEW_CASES)/spares/svh_top.def $(addprefix --lef ,$(KIT_LEFS)) \
		--patch $(VIEW_CASES)/spares/patch.csv --out $(REJECT_DIR)/spares.csv > $(REJECT_DIR)/spare_table.log 2>&1; \
		then echo "check-views-rejects: a spare table was written from an unpatched layout"; exit 1; fi
	@grep 'FAIL spare_g0_nand2_0 Y is on no net in the layout, on fix_decode_n in the patch' $(REJECT_DIR)/spare_table.log \
		|| { echo "check-views-rejects: no failure for the unpatched layout"; cat $(REJECT_DIR)/spare_table.log; exit 1; }
endif
	@echo "check-views-rejects: the disagreeing views were rejected, as they must be"

# Bench runs that expect a wrong value or get a reset pulse under the minimum, on the benches that the functional
# sign-off built: the design's bench, and the fault build with its memory probes from the mutant check. The gate_
# cases run in the simulator with the gate checks bound in, and a faulty RTL file beside a case takes the place
# of the file that holds its module.
BENCH_BINARY ?= build/signoff/function/bench/obj/bench
FAULT_BENCH_BINARY ?= build/signoff/function/mutants/bench1/obj/bench
GATE_BENCH := tb/svh_tb.sv bench/svh_gate_checks.sv
# The bench of an ECO reads the copy's test cases
BENCH_CASES := $(if $(SRC_ROOT),+cases=$(SRC_ROOT)$(DUT_CASES))
.PHONY: check-bench-rejects
check-bench-rejects:
	@mkdir -p $(REJECT_DIR)
	@for case in tests/cases/bench_rejects/*.args; do \
		name=$$(basename $$case .args); \
		faulty=$${case%.args}.sv; \
		if [ $${name%%_*} = gate ]; then \
			sources=$$(sed 's#^#rtl/#' rtl/files.f); \
			if [ -f $$faulty ]; then \
				module=$$(sed -n 's/^module \([a-z_0-9]*\).*/\1/p' $$faulty | head -1); \
				sources="$$(grep -vx "$$module.sv" rtl/files.f | sed 's#^#rtl/#') $$faulty"; \
			fi; \
			run() { $(call simulate_rtl,svh_tb,rtl/sim.f,$$sources $(GATE_BENCH) "$$@"); }; \
		else \
			case $$name in secded*|tile_parity*) binary=$(FAULT_BENCH_BINARY) ;; *) binary=$(BENCH_BINARY) ;; esac; \
			test -x $$binary || { echo "check-bench-rejects: $$binary not built, run make signoff-function"; exit 1; }; \
			run() { $$binary "$$@"; }; \
		fi; \
		if run $$(cat $$case) +period_ns=$(BENCH_PERIOD_NS) > $(REJECT_DIR)/$$name.log 2>&1 \
			&& ! grep -q 'BENCH FAIL' $(REJECT_DIR)/$$name.log; then \
			echo "check-bench-rejects: $$name passed"; exit 1; fi; \
		grep -q 'BENCH FAIL' $(REJECT_DIR)/$$name.log && grep -qF "$$(cat tests/cases/bench_rejects/$$name.expect)" \
			$(REJECT_DIR)/$$name.log \
			|| { echo "check-bench-rejects: $$name failed for another reason"; tail -5 $(REJECT_DIR)/$$name.log; exit 1; }; \
		echo "check-bench-rejects: $$name failed, as it must"; \
	done

# Clock pin duty of every memory macro on the workload, and the macro power that the memory views give for it
# The run has the gate checks bound in, which count the accesses of each macro and prove that its clock pins
# rise in exactly those cycles. The window is compared with sign-off's own workload simulation for power.
POWER_ACTIVITY_LOG ?= $(SIGNOFF_OUT)/activity/run.log
MACRO_VIEWS := $(KIT_LIB_DIR)/fakeregfile_128x64.lib $(KIT_LIB_DIR)/fakeram_256x128.lib
.PHONY: macro-duty
macro-duty: $(SIGNOFF_INPUTS)
	@mkdir -p $(VERIFY_DIR)
	$(call simulate_rtl,svh_tb,$(SRC_ROOT)$(DUT_RTL_LIST) $(SRC_ROOT)rtl/sim.f,$(addprefix $(SRC_ROOT),$(GATE_BENCH)) \
		+test=workload $(BENCH_CASES) +period_ns=$(BENCH_PERIOD_NS)) > $(VERIFY_DIR)/macro_duty.log 2>&1 || { tail -20 $(VERIFY_DIR)/macro_duty.log; exit 1; }
	$(PYTHON) scripts/macro_duty.py $(VERIFY_DIR)/macro_duty.log --csv $(VERIFY_DIR)/macro_duty.csv \
		--limits $(LIMITS) --design $(SRC_ROOT)$(DUT_DESIGN) $(addprefix --liberty ,$(MACRO_VIEWS)) \
		$(if $(wildcard $(POWER_ACTIVITY_LOG)),--activity-log $(POWER_ACTIVITY_LOG))

# A power simulation whose window starts after the 512 clearing cycles, which the duty run counts
.PHONY: check-macro-duty-rejects
check-macro-duty-rejects:
	@mkdir -p $(REJECT_DIR)
	@if $(PYTHON) scripts/macro_duty.py tests/cases/macro_duty/workload.log --csv $(REJECT_DIR)/macro_duty.csv \
		--limits signoff/svh_top.limits.toml --design design.json $(addprefix --liberty ,$(MACRO_VIEWS)) \
		--activity-log tests/cases/macro_duty/activity_late_start.log > $(REJECT_DIR)/macro_duty.log 2>&1; then \
		echo "check-macro-duty-rejects: the shorter window passed"; exit 1; fi
	@grep -q 'window 13113 core edges here, 12601 in .*: FAIL' $(REJECT_DIR)/macro_duty.log \
		|| { echo "check-macro-duty-rejects: failed for another reason"; tail -5 $(REJECT_DIR)/macro_duty.log; exit 1; }
	@echo "check-macro-duty-rejects: the shorter window was rejected, as it must be"

# Metal fix against the release that it starts from
BASE_DEF ?= $(BASE_DIR)/final.def
BASE_GDS ?= $(BASE_DIR)/final.gds
ECO_BUILD_DIR ?= $(BUILD_DIR)
FIXED_DEF ?= $(ECO_BUILD_DIR)/final.def
FIXED_GDS ?= $(ECO_BUILD_DIR)/final.gds
ALLOW ?= $(ECO_BUILD_DIR)/metal_fix_nets.txt
MASK_LAYERS ?= M2..M7,V1..V6
ECO_VERIFY_DIR := $(VERIFY_DIR)/eco
TECH_LEF := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
LAYER_PROPERTIES := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp

# Stop on a missing input: target name, files
define need_files
for file in $(2); do test -e $$file || { echo "$(1): $$file is missing"; exit 1; }; done
endef

.PHONY: compare-wiring compare-masks check-wiring-rejects check-masks-rejects

# Placement, pins, supply grid and every net outside the allow list as in the base
compare-wiring:
	@$(call need_files,$@,$(BASE_DEF) $(FIXED_DEF) $(ALLOW))
	@mkdir -p $(ECO_VERIFY_DIR)
	$(PYTHON) scripts/compare_wiring.py --base $(BASE_DEF) --fixed $(FIXED_DEF) --allow $(ALLOW) --lef $(TECH_LEF) \
		--report $(ECO_VERIFY_DIR)/changed_nets.csv --windows-out $(ECO_VERIFY_DIR)/changed_windows.csv

# Masks to re-cut, which must be metal and via layers of the allowed list
compare-masks:
	@$(call need_files,$@,$(BASE_GDS) $(FIXED_GDS))
	@mkdir -p $(ECO_VERIFY_DIR)
	$(PYTHON_EXE) scripts/compare_masks.py --base $(BASE_GDS) --fixed $(FIXED_GDS) --allowed-layers $(MASK_LAYERS) \
		--layer-properties $(LAYER_PROPERTIES) --out $(ECO_VERIFY_DIR)/masks.csv

# Two copies of the base DEF: an M2 wire moved by one track in a net outside the allow list, beside the same move in
# an allowed net, which must pass, and a cell moved by one site
check-wiring-rejects:
	@$(call need_files,$@,$(BASE_DEF))
	@mkdir -p $(REJECT_DIR)
	@$(PYTHON) tests/eco/def_faults.py $(BASE_DEF) $(REJECT_DIR)/wire_moved.def --fault wire \
		--allow $(REJECT_DIR)/wire_moved.allow
	@if $(PYTHON) scripts/compare_wiring.py --base $(BASE_DEF) --fixed $(REJECT_DIR)/wire_moved.def \
		--allow $(REJECT_DIR)/wire_moved.allow --lef $(TECH_LEF) > $(REJECT_DIR)/wire_moved.log 2>&1; then \
		echo "check-wiring-rejects: the moved wire passed"; exit 1; fi
	@grep 'FAIL net .* is not in the allow list' $(REJECT_DIR)/wire_moved.log && \
		grep -q '^compare_wiring: 2 nets changed' $(REJECT_DIR)/wire_moved.log && \
		grep -q '^compare_wiring: FAIL (1 failures' $(REJECT_DIR)/wire_moved.log \
		|| { echo "check-wiring-rejects: the moved wire failed for another reason"; tail -20 $(REJECT_DIR)/wire_moved.log; \
		exit 1; }
	@$(PYTHON) tests/eco/def_faults.py $(BASE_DEF) $(REJECT_DIR)/cell_moved.def --fault cell \
		--allow $(REJECT_DIR)/cell_moved.allow
	@if $(PYTHON) scripts/compare_wiring.py --base $(BASE_DEF) --fixed $(REJECT_DIR)/cell_moved.def \
		--allow $(REJECT_DIR)/cell_moved.allow --lef $(TECH_LEF) > $(REJECT_DIR)/cell_moved.log 2>&1; then \
		echo "check-wiring-rejects: the moved cell passed"; exit 1; fi
	@grep 'FAIL component .* is at .*, was' $(REJECT_DIR)/cell_moved.log && \
		grep -q '^compare_wiring: FAIL (1 failures' $(REJECT_DIR)/cell_moved.log \
		|| { echo "check-wiring-rejects: the moved cell failed for another reason"; tail -20 $(REJECT_DIR)/cell_moved.log; \
		exit 1; }
	@rm -f $(REJECT_DIR)/wire_moved.def $(REJECT_DIR)/cell_moved.def
	@echo "check-wiring-rejects: the moved wire and the moved cell were rejected, as they must be"

# Two copies of the base GDS: a logic cell moved by one site, and an active shape of its master moved
check-masks-rejects:
	@$(call need_files,$@,$(BASE_GDS))
	@mkdir -p $(REJECT_DIR)
	@$(PYTHON_EXE) tests/eco/gds_faults.py $(BASE_GDS) $(REJECT_DIR)/cell_moved.gds --fault cell
	@if $(PYTHON_EXE) scripts/compare_masks.py --base $(BASE_GDS) --fixed $(REJECT_DIR)/cell_moved.gds \
		--allowed-layers $(MASK_LAYERS) --layer-properties $(LAYER_PROPERTIES) --out $(REJECT_DIR)/cell_moved_masks.csv \
		> $(REJECT_DIR)/cell_moved_masks.log 2>&1; then echo "check-masks-rejects: the moved cell passed"; exit 1; fi
	@grep 'FAIL instance of .* moved from' $(REJECT_DIR)/cell_moved_masks.log && \
		grep 'FAIL Active 11/0 differs by .* not a metal or via layer' $(REJECT_DIR)/cell_moved_masks.log \
		|| { echo "check-masks-rejects: the moved cell failed for another reason"; \
		tail -20 $(REJECT_DIR)/cell_moved_masks.log; exit 1; }
	@$(PYTHON_EXE) tests/eco/gds_faults.py $(BASE_GDS) $(REJECT_DIR)/active_moved.gds --fault active
	@if $(PYTHON_EXE) scripts/compare_masks.py --base $(BASE_GDS) --fixed $(REJECT_DIR)/active_moved.gds \
		--allowed-layers $(MASK_LAYERS) --layer-properties $(LAYER_PROPERTIES) \
		--out $(REJECT_DIR)/active_moved_masks.csv > $(REJECT_DIR)/active_moved_masks.log 2>&1; then \
		echo "check-masks-rejects: the moved active shape passed"; exit 1; fi
	@grep 'FAIL cell .* differs from the base on Active 11/0' $(REJECT_DIR)/active_moved_masks.log && \
		grep 'FAIL Active 11/0 differs by .* not a metal or via layer' $(REJECT_DIR)/active_moved_masks.log \
		|| { echo "check-masks-rejects: the moved active shape failed for another reason"; \
		tail -20 $(REJECT_DIR)/active_moved_masks.log; exit 1; }
	@rm -f $(REJECT_DIR)/cell_moved.gds $(REJECT_DIR)/active_moved.gds
	@echo "check-masks-rejects: the moved cell and the moved active shape were rejected, as they must be"

# A patch that no longer applies: a copy of the main line's tree in which ADDRESS_MANUAL, context of the REVISION
# patch's second hunk, has moved, as a later change on the main line might move it. The copy of the tree must stop
# with the patch's name, and leave no folder behind.
# Release 1.2.1's patches apply to the main line of commit 1362230 (release 1.2), where this target and the ECO's
# wiring and mask comparisons run. On release 1.5's main line, which holds REVISION, every patch of 1.2.1 fails.
.PHONY: check-eco-rejects
check-eco-rejects:
	@mkdir -p $(REJECT_DIR)
	@$(PYTHON) scripts/eco_tree.py --out $(REJECT_DIR)/main_moved > $(REJECT_DIR)/eco_tree_main.log
	@sed -i "s/ADDRESS_MANUAL    = 8'h10;/ADDRESS_MANUAL    = 8'h11;/" $(REJECT_DIR)/main_moved/rtl/svh_regs.sv
	@grep -q "ADDRESS_MANUAL    = 8'h11;" $(REJECT_DIR)/main_moved/rtl/svh_regs.sv \
		|| { echo "check-eco-rejects: the main line's copy was not changed"; exit 1; }
	@if $(PYTHON) scripts/eco_tree.py --tree $(REJECT_DIR)/main_moved --all-files --out $(REJECT_DIR)/eco_moved \
		--name 1.2.1 $(addprefix --patch ,$(wildcard eco/1.2.1/*.patch)) > $(REJECT_DIR)/eco_tree.log 2>&1; then \
		echo "check-eco-rejects: the patches applied to a changed main line"; exit 1; fi
	@cat $(REJECT_DIR)/eco_tree.log
	@grep -q '^eco_tree 1.2.1: FAIL eco/1.2.1/rtl.patch no longer applies to this tree' $(REJECT_DIR)/eco_tree.log \
		&& ! test -e $(REJECT_DIR)/eco_moved \
		|| { echo "check-eco-rejects: failed for another reason, or left a copy"; exit 1; }
	@rm -rf $(REJECT_DIR)/main_moved
	@echo "check-eco-rejects: the patch that no longer applies stopped the copy, as it must"
