# ==========================================================================
# utilization_spoil.tcl : routed partition with cells added, for its check
# ==========================================================================
# Run on the partition's routed database: unplaced buffers of six points
# of its core area are added, so that the utilization check must fail
# above its band.

read_db $::env(FLOW_IN)
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set master [[ord::get_db] findMaster sg13g2_buf_16]
set area   [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
set wanted [expr {0.06 * [$core dx] * double([$core dy]) / ($dbu * $dbu)}]

for {set count 0} {$count * $area < $wanted} {incr count} {
    odb::dbInst_create $block $master spoil_buffer_$count
}
puts "spoil: $count buffers added"
write_db $::env(FLOW_OUT)/utilization_spoil.odb
