# ==========================================================================
# cts.tcl : pair clock tree, timing repair at both corners
# ==========================================================================

set checkpoint $::env(FLOW_IN)
source flow/setup.tcl
source flow/pair/settings.tcl
source flow/pair/backend_settings.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# --------------------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------------------
# A port whose net also reaches logic or several cells gets a buffer of
# its own, so that the top sees one known load and drive. The cells move
# to a new inner net behind the buffer, and the port keeps its net and
# name. pclk is left to the tree.
set block    [ord::get_db_block]
set buffer   [[ord::get_db] findMaster $port_buffer]
set core_top [[$block getCoreArea] yMax]
set buffered 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "pclk"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
    set iterms [$net getITerms]
    set master [[[lindex $iterms 0] getInst] getMaster]
    set plain  0
    foreach pattern $port_cell_patterns {
        if {[llength $iterms] == 1 && [string match $pattern [$master getName]]} {
            set plain 1
        }
    }
    if {$plain} continue

    set label [string map {[ _ ] {}} [$bterm getName]]
    set cell  [odb::dbInst_create $block $buffer port_buffer_$label]
    set inner [odb::dbNet_create $block port_inner_$label]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $inner
    } else {
        [$cell findITerm A] connect $inner
        [$cell findITerm X] connect $net
    }
    set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    $cell setLocation [$pin_box xMin] [expr {$core_top - [$buffer getHeight]}]
    $cell setPlacementStatus PLACED
    incr buffered
}
puts "cts: $buffered port buffers"

# Setup repair removes buffers that it finds on a critical path, the port
# buffers included (in_tx[0] lost its own in the second routed pair), so
# they are held.
foreach cell [$block getInsts] {
    if {[string match port_buffer_* [$cell getName]]} {
        $cell setDoNotTouch 1
    }
}
global_connect
detailed_placement
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------
# Without a skew bound the builder spends skew on data paths, which the
# partition's share of the skew budget cannot take.
clock_tree_synthesis \
    -buf_list                     $cts_buffers \
    -sink_clustering_size         $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers     $cts_buffer_distance \
    -max_skew                     $cts_max_skew
report_cts -out_file $::env(FLOW_OUT)/cts.rpt

# --------------------------------------------------------------------------
# Port budgets on the built tree
# --------------------------------------------------------------------------
# The constraints place every port delay at the mean clock arrival, which
# exists only now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Setup and hold repair
# --------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# Every SRAM input needs about 0.9 ns of hold at slow, and the macro's fast
# view is colder than the cells', so hold is repaired with a margin.
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# --------------------------------------------------------------------------
# Reports and checkpoint
# --------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $::env(FLOW_OUT)/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -digits 3 > $::env(FLOW_OUT)/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::env(FLOW_OUT)/electrical.rpt
source flow/pair/figures.tcl

write_db  $::env(FLOW_OUT)/cts.odb
write_def $::env(FLOW_OUT)/cts.def
