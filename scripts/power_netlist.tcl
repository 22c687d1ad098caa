# Netlist of a database for the power runs, written as the final stage writes its own

read_db $::env(POWER_DB)
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
write_verilog -remove_cells $fill_cells $::env(POWER_NETLIST)
