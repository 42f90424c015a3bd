# Verilog netlist of a database

read_db $::env(ODB)

# Tap and filler cells stay in as instances without ports. Simulations give
# them empty modules, since -remove_cells finds no cells without Liberty.
write_verilog $::env(NETLIST)
