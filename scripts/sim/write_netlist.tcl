# ============================================================================
# write_netlist.tcl
# Verilog netlist of a placed or routed database
# ============================================================================

read_db $::env(SIM_DATABASE)
write_verilog $::env(SIM_NETLIST)
