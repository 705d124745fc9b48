# Netlist of a placed database

read_db $::env(STAGE_DB)
write_verilog $::env(NETLIST)
puts "write_netlist: [file tail $::env(STAGE_DB)] written to $::env(NETLIST)"
