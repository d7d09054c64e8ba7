# ==========================================================================
# level.tcl : netlist and parasitics of one routed level
# ==========================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set design   $::env(HANDOFF_DESIGN)
set out      $::env(HANDOFF_OUT)

set_thread_count $::env(FLOW_THREADS)
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_db $::env(FLOW_IN)

# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------
write_verilog -remove_cells [get_lib_cells {sg13g2_fill_*}] $out/$design.v

# --------------------------------------------------------------------------
# Parasitics of each corner
# --------------------------------------------------------------------------
# Each corner is extracted with its own rules: maximum RC at slow, nominal
# at typical and minimum at fast.
foreach {corner rules} $::env(HANDOFF_RULES) {
    extract_parasitics -ext_model_file $rules
    write_spef $out/${design}_$corner.spef
}
