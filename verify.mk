# Verification scripts outside sign-off

VERIFY_DIR := build/verify
REJECT_DIR := $(VERIFY_DIR)/rejects
SCAN_SEED ?= 1
KIT_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
OWN_MODELS := rtl/sim/ICGx1_ASAP7_75t_R.v rtl/sim/fakeram_256x128.v rtl/sim/fakeregfile_128x64.v
VT_SHARE_INPUT = $(firstword $(wildcard $(BUILD_DIR)/final.def) $(BUILD_DIR)/3_place.def)

.PHONY: check-reset-x check-reset-x-rejects check-scan check-scan-rejects check-slvt check-slvt-rejects \
	verify verify-rejects

# Reset in four states on the RTL
check-reset-x:
	@mkdir -p $(VERIFY_DIR)
	$(call simulate_rtl,svh_reset_tb,rtl/files.f rtl/sim.f,tb/svh_reset_tb.sv) > $(VERIFY_DIR)/reset_x.log 2>&1 \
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
	+chains=$(2).chains +seed=$(SCAN_SEED)) > $(2)_shift.log 2>&1; status=$$?; grep '^scan_tb:' $(2)_shift.log; \
	[ $$status -eq 0 ] && grep -q '^scan_tb: all 16 chains PASS' $(2)_shift.log || { tail -3 $(2)_shift.log; exit 1; }; }
endef

$(VERIFY_DIR)/3_place.v: $(BUILD_DIR)/3_place.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	$(call write_netlist,$<,$@) > $(VERIFY_DIR)/write_netlist.log 2>&1 || { tail -20 $(VERIFY_DIR)/write_netlist.log; exit 1; }
	@grep '^write_netlist:' $(VERIFY_DIR)/write_netlist.log

check-scan: $(VERIFY_DIR)/3_place.v
	@$(call scan_shift,$<,$(VERIFY_DIR)/3_place)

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
check-slvt:
	$(PYTHON) scripts/check_vt_share.py $(VT_SHARE_INPUT)

check-slvt-rejects:
	@if $(PYTHON) scripts/check_vt_share.py tests/cases/vt_share/slvt_heavy.def; then \
		echo "check-slvt-rejects: the SLVT-heavy placement passed"; exit 1; \
	else echo "check-slvt-rejects: the SLVT-heavy placement was rejected, as it must be"; fi

verify: check-reset-x check-scan check-slvt

verify-rejects: check-reset-x-rejects check-scan-rejects check-slvt-rejects
