# Tool commands for the make flow

SYNTHESIS = gatesyn
SYNTHESIS_SCRIPT = tools/synth.tcl
ROUTER = laypnr -exit
SIMULATOR = poppy sim
EQUIVALENCE = eqcheck --config

# Run synthesis: file list, SDC, netlist, report folder
synthesize = $(SYNTHESIS) $(SYNTHESIS_SCRIPT) $(1) $(2) $(3) $(4) $(LANES) $(NUM_CORES)

# Run a layout script
layout = $(ROUTER) -threads $(NUM_CORES) $(1)

# Summary lines of a synthesis log: cell count, area and the clock estimate
synthesis_summary = grep -E 'FLOW-040|^area' $(1)
