# ==========================================================================
# utilization.tcl : partition cells and SRAMs over the core, routed
# ==========================================================================

# The four partitions are one hardened block, so its routed database gives
# the figure of each. Fill cells are left out, every other cell counts,
# and the SRAMs count whole.
set target    53.0
set tolerance 1.0

read_db $::env(CHECK_PAIR_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]

set cell_area  0.0
set macro_area 0.0
set fill_area  0.0
set cells      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
        set fill_area [expr {$fill_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
if {$cells == 0 || $core_area <= 0.0} {
    puts "FAIL utilization: no cells or no core in $::env(CHECK_PAIR_ODB)"
    exit 1
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set verdict [expr {abs($utilization - $target) <= $tolerance ? "PASS" : "FAIL"}]
puts [format "cells %d, cell area %.0f um2, SRAM area %.0f um2, fill %.0f um2, core %.0f um2" \
          $cells $cell_area $macro_area $fill_area $core_area]
foreach pair {u_pair_a u_pair_b u_pair_c u_pair_d} {
    puts [format "%-4s utilization %-8s %.1f%% (target %.0f%%, within %.0f point)" \
              $verdict $pair $utilization $target $tolerance]
}
if {$verdict ne "PASS"} {
    exit 1
}
