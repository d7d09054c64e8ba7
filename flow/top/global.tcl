# ==========================================================================
# global.tcl : top global placement in the spine
# ==========================================================================

set checkpoint $::env(FLOW_IN)
source flow/setup.tcl
source flow/top/settings.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# --------------------------------------------------------------------------
# Synchronizer stages
# --------------------------------------------------------------------------
# Timing-driven placement pulls a synchronizer's first stage toward its
# asynchronous source, and it once buffered a 324 um net between the two
# stages of the derivative's stop synchronizer. The net between the stages
# is kept from repair during placement, and each first stage is then put
# beside its second stage, so that the crossing's long wire lies before
# the first stage.
set synchronizers {}
foreach cell [get_cells -hierarchical $sync_first_pattern -filter "ref_name =~ sg13g2_sdfrbp*"] {
    set first [[ord::get_db_block] findInst [get_full_name $cell]]
    set q_net [[$first findITerm Q] getNet]
    set second {}
    foreach iterm [$q_net getITerms] {
        if {[[$iterm getMTerm] getName] eq "D"} { lappend second [$iterm getInst] }
    }
    if {[llength $second] != 1} {
        error "global: synchronizer [$first getName] drives [llength $second] data pins"
    }
    $q_net setDoNotTouch 1
    lappend synchronizers [list $first [lindex $second 0]]
}

global_placement -timing_driven -routability_driven -density $place_density

foreach pair $synchronizers {
    lassign $pair first second
    lassign [$second getLocation] x y
    $first setLocation [expr {$x - [[$first getMaster] getWidth]}] $y
    [[$first findITerm Q] getNet] setDoNotTouch 0
}
puts "global: [llength $synchronizers] synchronizer first stages beside their second stages"

write_db  $::env(FLOW_OUT)/global.odb
write_def $::env(FLOW_OUT)/global.def
