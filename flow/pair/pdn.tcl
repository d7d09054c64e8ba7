# ==========================================================================
# pdn.tcl : pair power grid on Metal5 and TopMetal1
# ==========================================================================

set checkpoint $::env(FLOW_IN)
source flow/setup.tcl
source flow/pair/settings.tcl

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------
# The SRAM's periphery (VDD!) and array (VDDARRAY!) share the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$}      -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$}      -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------
# Metal1 rails along the rows, joined to upright TopMetal1 straps, which
# are the partition's supply pins for the top's TopMetal2 grid.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 20.0 \
    -spacing 26.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# --------------------------------------------------------------------------
# SRAM grid
# --------------------------------------------------------------------------
# The upright SRAMs' supply pins run across them on Metal4, 4.42 um wide
# at a pitch of 17.68 um, VDD from 2.745 um and VSS 8.84 um above it.
# Metal5 straps lie along each pin, join its VDD! and VDDARRAY! parts,
# and meet the TopMetal1 straps where these cross.
define_pdn_grid -name sram -macro -cells $sram -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 4.42 -pitch 17.68 -offset 17.195 -spacing 4.42
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db  $::env(FLOW_OUT)/pdn.odb
write_def $::env(FLOW_OUT)/pdn.def
