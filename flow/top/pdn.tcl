# ==========================================================================
# pdn.tcl : top power grid on TopMetal2 over the partitions
# ==========================================================================

set checkpoint $::env(FLOW_IN)
source flow/setup.tcl
source flow/top/settings.tcl

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Spine grid
# --------------------------------------------------------------------------
# Rails on Metal1 joined to upright TopMetal1 straps, as in a partition,
# under flat TopMetal2 straps that are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 20.0 -spacing 26.0
add_pdn_stripe -grid core -layer TopMetal2 -width 8.0 -pitch 60.0 -offset 10.0 -spacing 22.0 \
    -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# --------------------------------------------------------------------------
# Partitions
# --------------------------------------------------------------------------
# Each partition's supply pins are its TopMetal1 straps, which the
# TopMetal2 straps above it reach by vias only.
define_pdn_grid -name pair -macro -cells blw_pair -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid pair -layers {TopMetal1 TopMetal2}

pdngen

write_db  $::env(FLOW_OUT)/pdn.odb
write_def $::env(FLOW_OUT)/pdn.def
