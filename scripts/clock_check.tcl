# ==========================================================================
# clock_check.tcl : clock insertion and skew across both levels
# ==========================================================================

source scripts/flat_design.tcl

set mode   $::env(CHECK_MODE)
set report [open $::env(CHECK_OUT)/clock_${mode}_$corner.rpt w]
set failures {}

# --------------------------------------------------------------------------
# Clock of the mode
# --------------------------------------------------------------------------
# dsp_clk in functional mode, from its pin through the clock mux and the
# top's gates into the partitions. In shift, scan_clk reaches every
# register of all three domains through the muxes; its figures carry no
# limit. No derate is set, so each arrival is the corner's own.
if {$mode eq "func"} {
    set clock dsp_clk
    create_clock -name dsp_clk -period 8.0 [get_ports dsp_clk]
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_clk]
} else {
    set clock scan_clk
    create_clock -name scan_clk -period 8.0 [get_ports scan_clk]
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 1 [get_ports scan_en]
}
set_propagated_clock [all_clocks]

set insertion_limit 4.6
set skew_limit      0.7
set insertion_goal  3.9
set skew_goal       0.50

# --------------------------------------------------------------------------
# Top's register regions
# --------------------------------------------------------------------------
# Each top register is placed in the west or east port region, or on the
# spine above one of the partitions, from the top's placed DEF.
set def_file $::env(CHECK_TOP_DEF)
if {![file exists $def_file]} {
    error "clock: CHECK_TOP_DEF $def_file does not exist"
}
set def [open $def_file]
set die_width 0
set units 0
set in_components 0
set location [dict create]
set pair_x [dict create]
set pair_y [dict create]
set location_y [dict create]
while {[gets $def line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> units]} continue
    if {[regexp {^DIEAREA \( 0 0 \) \( ([0-9]+) ([0-9]+) \)} $line -> die_width die_height]} continue
    if {[string match "COMPONENTS *" $line]} { set in_components 1; continue }
    if {[string match "END COMPONENTS*" $line]} break
    if {!$in_components} continue
    if {[regexp {^\s*- (\S+) (\S+) .*(?:PLACED|FIXED) \( ([0-9-]+) ([0-9-]+) \)} $line -> name master x y]} {
        set name [string map {\\ {}} $name]
        if {[regexp {^u_pair_[a-d]$} $name]} { dict set pair_x $name $x; dict set pair_y $name $y }
        dict set location $name $x
        dict set location_y $name $y
    }
}
close $def
if {$units == 0 || $die_width == 0 || [dict size $pair_x] != 4} {
    error "clock: $def_file holds no top floorplan (die width $die_width, [dict size $pair_x] partitions)"
}

# The port regions are 240 um wide, and the spine's bands start half a
# channel west of each partition.
set port_region [expr {240.0 * $units}]
set band_start  [expr {10.0 * $units}]
set pair_order [lsort -integer -stride 2 -index 1 [dict get $pair_x]]

# In the derivative (CHECK_ARRANGEMENT 2x2) the partitions stand two by
# two, and a register between the port regions belongs to the partition
# whose column it stands in and whose half of the spine, north or south of
# the middle between the rows.
set arrangement [expr {[info exists ::env(CHECK_ARRANGEMENT)] ? $::env(CHECK_ARRANGEMENT) : "row"}]
if {$arrangement eq "2x2"} {
    set row_ys [lsort -integer -unique [dict values $pair_y]]
    set col_xs [lsort -integer -unique [dict values $pair_x]]
    if {[llength $row_ys] != 2 || [llength $col_xs] != 2} {
        error "clock: $def_file holds no two-by-two floorplan"
    }
    # The rows stand equally far from the north and south edges, so the
    # spine's middle line is the die's.
    set spine_middle [expr {$die_height / 2.0}]
    set column_split [lindex $col_xs 1]
}

proc top_region {instance} {
    if {![dict exists $::location $instance]} {
        return ""
    }
    set x [dict get $::location $instance]
    if {$x < $::port_region} { return "top west ports" }
    if {$x > $::die_width - $::port_region} { return "top east ports" }
    if {$::arrangement eq "2x2"} {
        set y [dict get $::location_y $instance]
        dict for {pair origin} $::pair_x {
            set north [expr {[dict get $::pair_y $pair] > $::spine_middle}]
            set east  [expr {$origin >= $::column_split}]
            if {$east == ($x >= $::column_split - $::band_start) && $north == ($y > $::spine_middle)} {
                return "top spine by $pair"
            }
        }
    }
    set region "top spine over [lindex $::pair_order 0]"
    foreach {pair origin} $::pair_order {
        if {$x >= $origin - $::band_start} { set region "top spine over $pair" }
    }
    return $region
}

# --------------------------------------------------------------------------
# Arrival at every flop and SRAM clock pin
# --------------------------------------------------------------------------
# The rising edge is read early and late at each pin. Clock gates are part
# of the tree and are not sinks. A partition's sinks are its aligner's
# gated entries, its SRAM clock pins and its other registers.
proc arrival {pin} {
    with_output_to_variable text { report_arrival -digits 5 $pin }
    set head "($::clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return {}
    }
    list $early $late
}

set missing {}
set groups [dict create]
set sinks {}
foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set name [get_full_name $pin]
    set times [arrival $pin]
    if {![llength $times]} {
        lappend missing $name
        continue
    }
    if {[regexp {^(u_pair_[a-d])/(.*)$} $name -> pair inside]} {
        if {[string match "u_aligner.g_entry*" $inside]} {
            set group "$pair entries"
        } elseif {[string match "RM_IHPSG13_*" [get_property [get_cells -of_objects $pin] ref_name]]} {
            set group "$pair SRAM clock pins"
        } else {
            set group "$pair other registers"
        }
    } else {
        set group [top_region [get_full_name [get_cells -of_objects $pin]]]
        if {$group eq ""} {
            lappend missing "$name: not placed in $def_file"
            continue
        }
    }
    dict lappend groups $group $times
    lappend sinks [list $name {*}$times]
}

# Each partition's pclk pin, read at the partition's first cells on it
foreach pair {u_pair_a u_pair_b u_pair_c u_pair_d} {
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $pair/pclk]] {
        if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
            set times [arrival $pin]
            if {[llength $times]} { lappend loads $times }
        }
    }
    if {![llength $loads]} {
        lappend missing "$pair/pclk: no arrival"
        continue
    }
    dict set groups "$pair pclk pin" $loads
}

# --------------------------------------------------------------------------
# Figures
# --------------------------------------------------------------------------
proc span {times} {
    set early {}
    set late {}
    set sum 0.0
    foreach pair $times {
        lappend early [lindex $pair 0]
        lappend late  [lindex $pair 1]
        set sum [expr {$sum + [lindex $pair 1]}]
    }
    list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [expr {$sum / [llength $times]}]
}

puts $report "$clock arrival at $corner corner, by sink group (ns)"
puts $report ""
puts $report [format "%-34s %6s %8s %8s %8s %8s" group sinks earliest latest spread mean]
set expected {}
if {$mode eq "func"} {
    foreach pair {u_pair_a u_pair_b u_pair_c u_pair_d} {
        lappend expected "$pair pclk pin" "$pair entries" "$pair other registers" "$pair SRAM clock pins"
    }
    lappend expected "top west ports" "top east ports"
}
foreach group [lsort [dict keys $groups]] {
    lassign [span [dict get $groups $group]] low high mean
    puts $report [format "%-34s %6d %8.3f %8.3f %8.3f %8.3f" $group [llength [dict get $groups $group]] \
                      $low $high [expr {$high - $low}] $mean]
}
foreach group $expected {
    if {![dict exists $groups $group]} {
        lappend missing "$group: no sink"
    }
}

set all_times [lmap sink $sinks { lrange $sink 1 2 }]
if {![llength $all_times]} {
    puts "FAIL clock $mode $corner: no $clock sink"
    exit 1
}
lassign [span $all_times] earliest insertion
set skew [expr {$insertion - $earliest}]
set latest_sink   [lindex [lsort -real -index 2 $sinks] end]
set earliest_sink [lindex [lsort -real -index 1 $sinks] 0]

# Each level's share: the top's up to the latest pclk pin, the partition's
# from its pclk pin to its latest sink, and its own spread.
puts $report ""
if {$mode eq "func"} {
    set top_share 0.0
    set pair_share 0.0
    set pair_spread 0.0
    foreach pair {u_pair_a u_pair_b u_pair_c u_pair_d} {
        if {![dict exists $groups "$pair pclk pin"]} continue
        lassign [span [dict get $groups "$pair pclk pin"]] pin_early pin_late
        set inside {}
        foreach group [list "$pair entries" "$pair other registers" "$pair SRAM clock pins"] {
            if {[dict exists $groups $group]} { lappend inside {*}[dict get $groups $group] }
        }
        lassign [span $inside] low high
        set top_share   [expr {max($top_share, $pin_late)}]
        set pair_share  [expr {max($pair_share, $high - $pin_late)}]
        set pair_spread [expr {max($pair_spread, $high - $low)}]
    }
    puts $report [format "top share %.3f ns, partition share %.3f ns, partition spread %.3f ns" \
                      $top_share $pair_share $pair_spread]
}
puts $report [format "%s insertion %.3f ns, skew %.3f ns, %d sinks" $clock $insertion $skew [llength $sinks]]

# --------------------------------------------------------------------------
# Paths to the latest and the earliest sink
# --------------------------------------------------------------------------
# The launch clock of a path from the sink's clock pin gives each stage:
# late arrivals on a setup path, early ones on a hold path.
proc clock_lines {text name segment} {
    set lines {}
    set inside 0
    foreach line [split $text "\n"] {
        if {[string match "*clock $::clock (*edge)*" $line]} {
            if {$segment eq "capture"} { set lines {} }
            set inside 1
        }
        if {$inside} { lappend lines $line }
        if {$inside && [string first " $name " "$line "] >= 0} break
    }
    if {![llength $lines] || [string first $name [lindex $lines end]] < 0} {
        return {}
    }
    return $lines
}

# Stages back from a pin to the clock port, each with its early or late
# arrival of the rising clock edge, which falls at an inverter's input,
# through the input of each driver that carries the clock.
proc edge_arrival {pin} {
    with_output_to_variable text { report_arrival -digits 5 $pin }
    foreach line [split $text "\n"] {
        if {[string first "($::clock ^)" $line] < 0} continue
        foreach transition {r f} {
            if {[regexp " $transition (-?\[0-9.\]+):(-?\[0-9.\]+)" $line -> early late]} {
                return [list $early $late]
            }
        }
    }
    return {}
}

proc clock_walk {name kind} {
    set side [expr {$kind eq "latest" ? 1 : 0}]
    set lines {}
    set pin [get_pins $name]
    for {set stage 0} {$stage < 200} {incr stage} {
        set at [edge_arrival [get_full_name $pin]]
        if {![llength $at]} { return {} }
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        set lines [linsert $lines 0 [format "%10.3f   %s (%s)" [lindex $at $side] [get_full_name $pin] $cell]]
        if {[get_property $pin direction] eq "input"} {
            set net [get_nets -of_objects $pin]
            set port [get_ports -quiet -of_objects $net]
            if {[llength $port]} {
                return [linsert $lines 0 [format "%10.3f   %s (port)" 0.0 [get_full_name $port]]]
            }
            set driver {}
            foreach loop {1 2} {
                foreach other [get_pins -of_objects $net] {
                    if {[get_property $other direction] eq "output" && ![get_property $other is_hierarchical]} {
                        set driver $other
                    }
                }
                if {[llength $driver]} break

                # A partition's clock pin, named as its net inside: the net
                # outside it
                set boundary [get_pins -quiet [get_full_name $net]]
                if {![llength $boundary] || ![get_property $boundary is_hierarchical]} { return {} }
                set net [get_nets -of_objects $boundary]
                set port [get_ports -quiet -of_objects $net]
                if {[llength $port]} {
                    return [linsert $lines 0 [format "%10.3f   %s (port)" 0.0 [get_full_name $port]]]
                }
            }
            if {![llength $driver]} { return {} }
            set pin $driver
        } else {
            set next {}
            foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
                if {[llength [edge_arrival [get_full_name $input]]]} { set next $input; break }
            }
            if {![llength $next]} { return {} }
            set pin $next
        }
    }
    return {}
}

# A clock pin that launches nothing, such as an SRAM's write port with its
# outputs unused, is reached as the capture clock of a check at its address
# pins instead: the setup check's capture clock is early, the hold check's
# late. Where no check is timed either, as at an SRAM in scan mode, the
# stages are walked back from the pin.
proc clock_path {sink kind} {
    set name [lindex $sink 0]
    set delay [expr {$kind eq "latest" ? "max" : "min"}]
    with_output_to_variable text {
        report_checks -from [get_pins $name] -path_delay $delay -unconstrained \
            -format full_clock_expanded -fields {fanout cap slew} -digits 3
    }
    set lines [clock_lines $text $name launch]
    if {![llength $lines] && [regsub {CLK$} $name ADDR* address]} {
        set delay [expr {$kind eq "latest" ? "min" : "max"}]
        with_output_to_variable text {
            report_checks -to [get_pins $address] -path_delay $delay \
                -format full_clock_expanded -fields {fanout cap slew} -digits 3
        }
        set lines [clock_lines $text $name capture]
    }
    if {![llength $lines]} {
        set lines [clock_walk $name $kind]
    }
    return $lines
}

foreach kind {latest earliest} {
    set sink [set ${kind}_sink]
    set lines [clock_path $sink $kind]
    if {![llength $lines]} {
        lappend missing "[lindex $sink 0]: no clock path to report"
        continue
    }
    puts $report ""
    puts $report "$kind sink [lindex $sink 0]"
    puts $report [join $lines "\n"]
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------
if {[llength $missing]} {
    lappend failures "[llength $missing] sinks or groups without an arrival, such as [lindex $missing 0]"
}
if {$mode eq "func"} {
    if {$insertion > $insertion_limit} {
        lappend failures [format "insertion %.3f ns over %.1f ns" $insertion $insertion_limit]
    }
    if {$skew > $skew_limit} {
        lappend failures [format "skew %.3f ns over %.1f ns" $skew $skew_limit]
    }
    puts [format "%-4s clock %-4s dsp_clk insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f), %d sinks" \
              [expr {[llength $failures] ? "FAIL" : "PASS"}] $corner $insertion $insertion_limit \
              $skew $skew_limit [llength $sinks]]

    # The goals are judged at the slow corner, and a missed goal does not
    # fail the check.
    if {$corner eq "slow"} {
        foreach {figure value goal} [list insertion $insertion $insertion_goal skew $skew $skew_goal] {
            puts [format "goal clock %-4s dsp_clk %-9s %.3f ns, goal %.2f ns: %s" $corner $figure $value $goal \
                      [expr {$value <= $goal ? "met" : "missed"}]]
        }
    }
} else {
    puts [format "%-4s clock %-4s scan_clk insertion %.3f ns, skew %.3f ns, %d sinks (figures only)" \
              [expr {[llength $failures] ? "FAIL" : "PASS"}] $corner $insertion $skew [llength $sinks]]
}
close $report
foreach failure $failures {
    puts "FAIL clock $mode $corner: $failure"
}
if {[llength $failures]} {
    exit 1
}
