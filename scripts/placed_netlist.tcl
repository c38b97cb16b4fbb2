# Netlist of a placed database, before the clock tree and repair, with its stitched chains
read_db $::env(PLACED_ODB)
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_L] $::env(PLACED_NETLIST)
exit
