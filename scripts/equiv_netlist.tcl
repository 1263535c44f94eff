# ============================================================================
# equiv_netlist.tcl : netlist of a layout database
# ============================================================================

read_db $::env(EQUIV_DB)
write_verilog $::env(EQUIV_NETLIST)
