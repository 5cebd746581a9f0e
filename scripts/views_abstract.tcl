# ==============================================================================
# views_abstract.tcl  Abstract LEF and netlists of the routed chip
# ==============================================================================

read_db $::env(VIEW_DB)

write_abstract_lef $::env(VIEW_LEF)
write_verilog $::env(VIEW_NETLIST)
write_verilog -include_pwr_gnd $::env(VIEW_PG_NETLIST)
