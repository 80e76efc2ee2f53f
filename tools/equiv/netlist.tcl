read_db $::env(ODB_FILE)
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(NETLIST_FILE)
