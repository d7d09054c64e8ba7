# ===========================================================================
# write_netlist.tcl : Verilog netlist of a layout checkpoint
# ===========================================================================

read_db $::env(CHECK_DB)
write_verilog $::env(CHECK_NETLIST)
