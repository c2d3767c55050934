# Layout export as DEF and netlist

read_db $::env(LAYOUT_DB)

# write the DEF and the netlist beside the database
write_def $::env(LAYOUT_DEF)
write_verilog $::env(LAYOUT_NETLIST)
