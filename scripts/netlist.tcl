read_db $::env(CHECK_DB)

# Physical-only cells carry no logic, so they stay out of the simulation netlist.
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp} $::env(CHECK_NETLIST)
