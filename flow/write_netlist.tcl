# Placed netlist

# Read the placed design
read_db $::env(ODB)

# Write the netlist without the tap cells, which have no signal pins
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST)
puts "Netlist: wrote $::env(NETLIST) from $::env(ODB)"
