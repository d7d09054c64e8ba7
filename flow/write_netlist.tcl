# ==========================================================================
# write_netlist.tcl : Verilog netlist of a checkpoint
# ==========================================================================

read_db $::env(FLOW_IN)
write_verilog $::env(FLOW_OUT)/netlist.v
