# ==========================================================================
# database.tcl : edited database with the changed nets' wiring
# ==========================================================================

# The wiring of the scratch session is laid into the edited database step
# by step. Its DEF must then equal the spliced DEF, which sign-off reads.
set checkpoint $::env(FLOW_IN)
set ::clock_tree_built 1
source flow/setup.tcl
source eco/wires.tcl

set block [ord::get_db_block]
set out   $::env(FLOW_OUT)

set record [open $::env(ECO_WIRES)]
set count 0
while {[gets $record line] >= 0} {
    lassign $line name steps
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "eco: FAIL net $name is not in the edited database"
        exit 1
    }
    wire_replay $net $steps
    if {[wire_dump $net] ne $steps} {
        puts "eco: FAIL the wiring of $name differs once laid"
        exit 1
    }
    incr count
}
close $record

write_db  $out/route.odb
write_def $out/database.def
if {[catch {exec cmp -s $out/database.def $::env(ECO_DEF)}]} {
    puts "eco: FAIL the database's DEF differs from the spliced DEF"
    exit 1
}
puts "eco: wiring of $count nets laid into the edited database, whose DEF equals the spliced DEF"
