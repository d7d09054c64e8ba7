# ==========================================================================
# scan_en_trace.tcl : stages of the latest scan_en path
# ==========================================================================

set level     $::env(TRACE_LEVEL)
set corner    $::env(CHECK_CORNER)
set port_name scan_en
if {[info exists ::env(TRACE_PORT)]} {
    set port_name $::env(TRACE_PORT)
}

proc fail {message} {
    puts "FAIL scan_en trace: $message"
    exit 1
}

proc require {variables} {
    foreach variable $variables {
        if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
            fail "$variable does not name a file"
        }
    }
}

proc read_cells {} {
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
    set sram     RM_IHPSG13_2P_256x32_c2_bm_bist
    set cell_lib [dict create slow slow_1p08V_125C fast fast_1p32V_m40C]
    set sram_lib [dict create slow slow_1p08V_125C fast fast_1p32V_m55C]
    set_thread_count $::env(CHECK_THREADS)
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $sram_dir/lef/$sram.lef
    read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_lib $::corner].lib
    read_liberty $sram_dir/lib/${sram}_[dict get $sram_lib $::corner].lib
}

# --------------------------------------------------------------------------
# Netlists, parasitics and constraints
# --------------------------------------------------------------------------
# Capture is the one mode in which scan_en is not held by case analysis,
# so every level is read with its capture constraints.
set ::clock_tree_built 1
if {$level eq "top"} {
    # Both levels linked flat, as in the flat checks
    require {TRACE_TOP_ODB TRACE_PAIR_ODB}
    source scripts/flat_design.tcl
    set design blw_top
    set own    top
} elseif {$level eq "view"} {
    # Top over the partition's Liberty view
    require {CHECK_TOP_NETLIST CHECK_TOP_SPEF TRACE_PAIR_LEF TRACE_PAIR_LIB TRACE_TOP_ODB}
    read_cells
    read_lef $::env(TRACE_PAIR_LEF)
    read_liberty $::env(TRACE_PAIR_LIB)
    read_verilog $::env(CHECK_TOP_NETLIST)
    link_design blw_top
    read_spef $::env(CHECK_TOP_SPEF)
    set design blw_top
    set own    top
} elseif {$level eq "pair"} {
    # Partition alone
    require {CHECK_PAIR_NETLIST CHECK_PAIR_SPEF TRACE_PAIR_ODB}
    read_cells
    read_verilog $::env(CHECK_PAIR_NETLIST)
    link_design blw_pair
    read_spef $::env(CHECK_PAIR_SPEF)
    set design blw_pair
    set own    pair
} else {
    fail "TRACE_LEVEL must be top, view or pair, not $level"
}
read_sdc constraints/$design.capture.sdc
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Routed databases for wire lengths
# --------------------------------------------------------------------------
# Each level's routed database is read apart from the timer's. In the flat
# read a net inside a partition instance is looked up in the partition's
# own database.
proc open_block {file_name} {
    set database [odb::dbDatabase_create]
    odb::read_db $database $file_name
    return [[$database getChip] getBlock]
}
set blocks [dict create]
foreach key {top pair} variable {TRACE_TOP_ODB TRACE_PAIR_ODB} {
    if {$key eq $own || $level eq "top"} {
        dict set blocks $key [open_block $::env($variable)]
    }
}

proc block_of {pin} {
    if {$::level eq "top" && [regexp {^u_pair_[a-d]/} [get_full_name $pin]]} {
        return [dict get $::blocks pair]
    }
    return [dict get $::blocks $::own]
}

# Lower left corner of a driver, in its own level's coordinates
proc location {pin} {
    set block [block_of $pin]
    if {[$pin is_top_level_port]} {
        set object [$block findBTerm [get_full_name $pin]]
    } else {
        set object [$block findInst [get_name [$pin instance]]]
    }
    if {$object eq "NULL"} {
        fail "[get_full_name $pin] is not in the routed database"
    }
    set box [$object getBBox]
    set dbu [$block getDbUnitsPerMicron]
    return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

set decoder [odb::dbWireDecoder]

proc wire_length {pin} {
    if {[$pin is_top_level_port]} {
        set net [[$pin term] net]
    } else {
        set net [get_nets -of_objects $pin]
    }
    set block [block_of $pin]
    set local [get_name $net]
    set net [$block findNet $local]
    if {$net eq "NULL"} {
        fail "net $local of [get_full_name $pin] is not in the routed database"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }

    # Centre-line length: the Manhattan steps between successive points
    # of each path, vias and patches adding nothing
    $::decoder begin $wire
    set length 0
    set last   {}
    while {[set opcode [$::decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                            $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set last {}
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$::decoder getPoint] 0 1]
            if {[llength $last]} {
                incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        }
    }
    return [expr {double($length) / [$block getDbUnitsPerMicron]}]
}

# --------------------------------------------------------------------------
# Distribution tree
# --------------------------------------------------------------------------
# The tree is every buffer, inverter and delay cell reached from the port.
# Any other pin that it drives is a leaf: scan flop and clock gate enables,
# logic inputs and partition pins of a view.
set port [get_ports -quiet $port_name]
if {![llength $port]} {
    fail "$design has no port $port_name"
}
set port_pin [sta::get_port_pin $port]

proc loads_of {driver} {
    set loads {}
    set iterator [$driver connected_pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {$pin ne $driver && [$pin is_leaf] && [$pin is_load]} {
            lappend loads $pin
        }
    }
    $iterator finish
    return $loads
}

set drivers    [list $port_pin]
set leaves     {}
set tree_cells 0
while {[llength $drivers]} {
    set driver  [lindex $drivers 0]
    set drivers [lrange $drivers 1 end]
    foreach pin [loads_of $driver] {
        set cell [[$pin instance] liberty_cell]
        if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
            incr tree_cells
            lappend drivers [get_pins -of_objects [$pin instance] -filter "direction == output"]
        } else {
            lappend leaves $pin
        }
    }
}
if {![llength $leaves]} {
    fail "$port_name in $design drives no pin"
}

# TRACE_TO keeps the leaves that match a pattern, so that the path to a
# partition pin of a view can be traced (u_pair_*/scan_en).
if {[info exists ::env(TRACE_TO)] && $::env(TRACE_TO) ne ""} {
    set kept {}
    foreach pin $leaves {
        if {[string match $::env(TRACE_TO) [get_full_name $pin]]} {
            lappend kept $pin
        }
    }
    if {![llength $kept]} {
        fail "no leaf of $port_name in $design matches $::env(TRACE_TO)"
    }
    set leaves $kept
}

# --------------------------------------------------------------------------
# Latest leaf
# --------------------------------------------------------------------------
# The worst slacks are taken first, which also brings every arrival up to
# date for the pin queries below. A path end lives only until the next
# search, so its figures are kept as text.
set worst {}
foreach delay {max min} {
    set ends [find_timing_paths -from $port -path_delay $delay]
    if {![llength $ends]} {
        fail "no constrained path starts at $port_name in $design"
    }
    set worst_end [lindex $ends 0]
    lappend worst [expr {[$worst_end slack] * 1e9}] [get_full_name [$worst_end pin]]
}
set port_arrival [get_property $port_pin arrival_max_rise]
set latest      ""
set latest_edge ""
foreach pin $leaves {
    foreach edge {rise fall} {
        set arrival [get_property $pin arrival_max_$edge]
        if {![string is double -strict $arrival]} continue
        if {$latest eq "" || $arrival > $latest_arrival} {
            set latest         $pin
            set latest_edge    $edge
            set latest_arrival $arrival
        }
    }
}
if {$latest eq ""} {
    fail "no leaf of $port_name in $design has an arrival"
}

set ends [find_timing_paths -from $port -${latest_edge}_to $latest -path_delay max]
if {![llength $ends]} {
    set ends [find_timing_paths -from $port -${latest_edge}_through $latest -path_delay max]
}
if {![llength $ends]} {
    fail "no path from $port_name to [get_full_name $latest]"
}
set end [lindex $ends 0]

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------
# One row per driver: its cell delay from its input, the wire to the next
# pin of the path, and the arrival there counted from the port. Lengths
# are of whole nets, every branch included, and a wire into a partition is
# the top's net and the partition's port net together. The flat read links
# no parasitics to a net that crosses into a partition, so that row has pin
# capacitance alone; the view level times the top's part of it. A driver
# inside a partition is placed in the partition's own coordinates.
set scene  [sta::cmd_scene]
set points {}
foreach point [get_property $end points] {
    set pin [get_property $point pin]
    lappend points $pin [get_property $point arrival]
    if {$pin eq $latest} break
}
set start [lindex $points 1]

puts [format "%s %s at %s, %s corner" $design $port_name [get_full_name $latest] $corner]
puts [format "%-5s %-44s %-22s %8s %8s %6s %8s %8s %8s %7s %7s %8s" \
          Stage Driver Cell "X um" "Y um" Fanout "Load fF" "Wire fF" "Net um" "Cell ns" "Wire ns" "At ns"]
set stage    0
set previous $start
set total_length 0.0
foreach {pin arrival} $points {
    if {[$pin is_top_level_port] || [sta::pin_direction $pin] eq "output"} {
        set driver $pin
        set driver_arrival $arrival
        set cell_delay [expr {$arrival - $previous}]
        continue
    }
    if {![info exists driver]} {
        set previous $arrival
        continue
    }
    if {[$driver is_top_level_port]} {
        set driver_net [[$driver term] net]
    } else {
        set driver_net [get_nets -of_objects $driver]
    }
    set length [wire_length $driver]
    if {[get_nets -of_objects $pin] ne $driver_net} {
        set length [expr {$length + [wire_length $pin]}]
    }
    set total_length [expr {$total_length + $length}]
    set net [$driver_net highest_connected_net]
    set wire_cap [expr {[$net wire_capacitance $scene max] * 1e15}]
    set pin_cap  [expr {[$net pin_capacitance $scene max] * 1e15}]
    if {[$driver is_top_level_port]} {
        set cell_name "$port_name (port)"
        set cell_type "-"
    } else {
        set cell_name [get_full_name [$driver instance]]
        set cell_type [get_property [$driver instance] ref_name]
    }
    puts [format "%5d %-44s %-22s %8.1f %8.1f %6d %8.1f %8.1f %8.1f %7.3f %7.3f %8.3f" \
              $stage $cell_name $cell_type {*}[location $driver] [llength [loads_of $driver]] \
              [expr {$wire_cap + $pin_cap}] $wire_cap $length $cell_delay \
              [expr {$arrival - $driver_arrival}] [expr {$arrival - $start}]]
    incr stage
    set previous $arrival
    unset driver
}

# --------------------------------------------------------------------------
# Summary
# --------------------------------------------------------------------------
set slack "none"
if {[$end is_check] && [$end pin] eq $latest} {
    set slack [format "%.3f ns" [expr {[$end slack] * 1e9}]]
}
puts [format "%s %s: %d tree cells, %d leaves, latest arrival %.3f ns after the port over %d stages and %.0f um of nets, setup slack there %s" \
          $design $port_name $tree_cells [llength $leaves] [expr {$latest_arrival - $port_arrival}] \
          $stage $total_length $slack]

puts [format "%s %s: worst setup %.3f ns at %s, worst hold %.3f ns at %s" $design $port_name {*}$worst]
puts [format "%s capture: worst setup %.3f ns, worst hold %.3f ns" \
          $design [sta::worst_slack -max] [sta::worst_slack -min]]
