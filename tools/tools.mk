# Tool commands for the make flow

SYNTHESIS = gatesyn
SYNTHESIS_SCRIPT = tools/synth.tcl
ROUTER = laypnr -exit
SIMULATOR = poppy sim
EQUIVALENCE = eqcheck --config

# Inputs of the equivalence check that synthesis writes
EQUIVALENCE_DIR = $(BUILD_DIR)/equivalence
EQUIVALENCE_INPUTS = $(EQUIVALENCE_DIR)/synth

# Kit libraries at the slow corner, one file for each group and threshold voltage, macros last
KIT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
	$(firstword $(sort $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))) \
	$(KIT_LIB_DIR)/fakeregfile_128x64.lib $(KIT_LIB_DIR)/fakeram_256x128.lib

# Reference of the RTL for the equivalence check: file list
# The scan outputs are left out, because the RTL ties them low and the layout flow stitches the chains to them.
write_reference = $(SYNTHESIS) ref --top $(DESIGN) -G LANES=$(LANES) --unit-per-file --threads $(NUM_CORES) \
	$(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out --findings $(EQUIVALENCE_INPUTS)/reference.findings \
	-o $(EQUIVALENCE_INPUTS)/reference.v -F $(1)

# Run synthesis and write the reference: file list, SDC, netlist, report folder
synthesize = bash -c 'rm -rf $(EQUIVALENCE_INPUTS) && mkdir -p $(EQUIVALENCE_INPUTS) && \
	$(SYNTHESIS) $(SYNTHESIS_SCRIPT) $(1) $(2) $(3) $(4) $(LANES) $(NUM_CORES) $(EQUIVALENCE_INPUTS) $(DESIGN) && \
	$(call write_reference,$(1))'

# Run a layout script, with the repair settings of the router's optimizer for the scripts that read them
REPAIR_HOOK = tools/hooks/repair.tcl
layout = env REPAIR_HOOK=$(REPAIR_HOOK) $(ROUTER) -threads $(NUM_CORES) $(1)

# Summary lines of a synthesis log: cell count, area and the clock estimate
synthesis_summary = grep -E 'FLOW-040|^area' $(1)
