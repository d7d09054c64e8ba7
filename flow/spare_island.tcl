# ==========================================================================
# spare_island.tcl : cells of one spare island
# ==========================================================================

# Kind, master, count and input pins of each spare. Every input and each
# flop's D is tied low, which makes 27 tie loads an island, four tie cells
# of at most seven loads each.
set island_cells {
    dff   sg13g2_sdfrbp_1 2 {D}
    nand2 sg13g2_nand2_1  2 {A B}
    nor2  sg13g2_nor2_1   2 {A B}
    a21oi sg13g2_a21oi_1  1 {A1 A2 B1}
    o21ai sg13g2_o21ai_1  1 {A1 A2 B1}
    nand3 sg13g2_nand3_1  1 {A B C}
    xor2  sg13g2_xor2_1   1 {A B}
    mux2  sg13g2_mux2_1   1 {A0 A1 S}
    inv   sg13g2_inv_2    2 {A}
    buf   sg13g2_buf_4    1 {A}
}
set tie_master     sg13g2_tielo
set tie_cells      4
set tie_load_limit 7

# Area of one island, which the partition's outline allows for
proc island_area {db} {
    set area 0.0
    foreach {kind master_name count pins} $::island_cells {
        set master [$db findMaster $master_name]
        set area [expr {$area + $count * [$master getWidth] * double([$master getHeight])}]
    }
    set tie [$db findMaster $::tie_master]
    set area [expr {$area + $::tie_cells * [$tie getWidth] * double([$tie getHeight])}]
    set dbu [[$db getTech] getDbUnitsPerMicron]
    expr {$area / ($dbu * $dbu)}
}
