# ==========================================================================
# final_report.tcl : extracted timing of the routed pair
# ==========================================================================

# Sign-off holds scan_en by mode, so the flow's free scan_en is left off.
set checkpoint  $::env(FLOW_IN)
set signoff_sdc 1
set ::clock_tree_built 1
source flow/setup.tcl

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set out $::env(FLOW_OUT)
report_checks -path_delay max -group_path_count 30 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 30 -format full_clock_expanded \
    -digits 3 > $out/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
check_antennas -report_file $out/antenna.rpt
source flow/pair/figures.tcl
