# Netlist from a flow database

read_db $::env(GATE_ODB)
write_verilog $::env(GATE_NETLIST)
puts "write_netlist: wrote $::env(GATE_NETLIST) from $::env(GATE_ODB)"
