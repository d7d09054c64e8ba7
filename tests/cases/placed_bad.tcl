# ==========================================================================
# placed_bad.tcl : globally placed pair spoiled for the CI check
# ==========================================================================
# Run on the pair's global placement, then the CI check on its output,
# which must fail on: copy C unfixed, off the manufacturing grid and over
# copy U, a cell's VDD pin off its net, and, with
# placed_bad_constraints.sdc, a query that matches nothing and outputs
# without a delay.

read_db $::env(FLOW_IN)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[string match *u_table_c* [$inst getName]] && [[$inst getMaster] isBlock]} {
        set copy_c $inst
    }
    if {[string match *u_table_u* [$inst getName]] && [[$inst getMaster] isBlock]} {
        set copy_u $inst
    }
}
$copy_c setPlacementStatus PLACED
lassign [$copy_u getLocation] x y
$copy_c setLocation [expr {$x + 3}] [expr {$y + 20003}]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_nand2_1"} {
        [$inst findITerm VDD] disconnect
        break
    }
}

write_db $::env(FLOW_OUT)/placed_bad.odb
