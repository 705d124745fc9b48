# Simulator and router commands of the verification targets

VERIFY_THREADS = 4

# Four-state RTL simulation: top, file lists, sources and plusargs
simulate_rtl = $(SIMULATOR) --top $(1) --threads $(VERIFY_THREADS) $(addprefix -F ,$(2)) $(3)

# Macro definition for a simulation: NAME=VALUE, or nothing
simulate_define = $(if $(1),+define+$(1))

# Netlist simulation from X with the cells' specify blocks off: top, sources and plusargs
simulate_netlist = $(SIMULATOR) --top $(1) --threads $(VERIFY_THREADS) -nospecify $(2)

# Netlist of a layout database: database, netlist
write_netlist = env STAGE_DB=$(1) NETLIST=$(2) $(ROUTER) -threads $(VERIFY_THREADS) scripts/write_netlist.tcl

# Clock arrival at the port registers of a layout database: database, table, port prefixes
port_clock_table = env STAGE_DB=$(1) PORT_CLOCK_TABLE=$(2) PORT_INTERFACES='$(3)' $(ROUTER) -threads $(VERIFY_THREADS) \
	flow/port_clock.tcl

# Supply pins and routed wires of a layout database: database
check_connectivity = env STAGE_DB=$(1) $(ROUTER) -threads $(VERIFY_THREADS) scripts/check_connectivity.tcl
