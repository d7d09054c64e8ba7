# ==========================================================================
# handoff_timing.tcl : hand-off views timed in every mode and corner
# ==========================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram     RM_IHPSG13_2P_256x32_c2_bm_bist
set views    $::env(HANDOFF_VIEWS)
set out      $::env(CHECK_OUT)
set modes    {func shift capture}
set corners  {slow typ fast}

set cell_lib(slow) slow_1p08V_125C
set cell_lib(typ)  typ_1p20V_25C
set cell_lib(fast) fast_1p32V_m40C
set sram_lib(slow) slow_1p08V_125C
set sram_lib(typ)  typ_1p20V_25C
set sram_lib(fast) fast_1p32V_m55C

set files [list $views/blw_top.v $views/blw_pair.v]
foreach mode $modes {
    lappend files $views/blw_top.$mode.sdc
}
foreach corner $corners {
    lappend files $views/blw_top_$corner.spef $views/blw_pair_$corner.spef
}
foreach file $files {
    if {![file exists $file]} {
        error "handoff timing: $file is missing"
    }
}

set_thread_count $::env(CHECK_THREADS)

# --------------------------------------------------------------------------
# Netlists of both levels
# --------------------------------------------------------------------------
foreach corner $corners {
    read_liberty $platform/lib/sg13g2_stdcell_$cell_lib($corner).lib
    read_liberty $sram_dir/lib/${sram}_$sram_lib($corner).lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram.lef
read_verilog $views/blw_pair.v
read_verilog $views/blw_top.v
link_design -hier blw_top

set pairs [get_cells -filter "is_hierarchical == 1" *]
if {[llength $pairs] == 0} {
    error "handoff timing: no partition is linked from blw_pair.v"
}

# --------------------------------------------------------------------------
# Constraints of each mode
# --------------------------------------------------------------------------
foreach mode $modes {
    read_sdc -mode $mode $views/blw_top.$mode.sdc
}

# --------------------------------------------------------------------------
# One scene a mode and corner, each with that corner's parasitics
# --------------------------------------------------------------------------
# A file read with -name and -path serves one instance alone, so each
# scene reads its corner's files itself.
foreach mode $modes {
    foreach corner $corners {
        set scene ${mode}_$corner
        define_scene $scene -mode $mode -liberty [list \
            $platform/lib/sg13g2_stdcell_$cell_lib($corner).lib \
            $sram_dir/lib/${sram}_$sram_lib($corner).lib]
        read_spef -corner $scene $views/blw_top_$corner.spef
        foreach pair $pairs {
            read_spef -corner $scene -path [get_full_name $pair] $views/blw_pair_$corner.spef
        }
    }
}

# --------------------------------------------------------------------------
# Parasitics reached
# --------------------------------------------------------------------------
# A driver without parasitics counts only where its net has a load, since
# the extraction leaves out nets that end at their driver. Gives the count
# of such drivers and of those annotated in part.
proc unannotated {scene} {
    set_scene $scene
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) partially} $text -> partial]} {
        error "handoff timing: unread annotation report of $scene"
    }
    set loaded 0
    foreach line [split $text "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        if {$pin eq ""} {
            error "handoff timing: unread driver $name in the annotation report of $scene"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
                || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
            incr loaded
        }
    }
    return [list $loaded $partial]
}

# --------------------------------------------------------------------------
# Worst setup and hold
# --------------------------------------------------------------------------
set table [open $out/timing.tsv w]
puts $table [join {mode corner setup_ns hold_ns unannotated partial setup_endpoint hold_endpoint} "\t"]
foreach mode $modes {
    foreach corner $corners {
        set scene ${mode}_$corner
        set row [list $mode $corner]
        set endpoints {}
        foreach side {max min} {
            set ends [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1 -sort_by_slack]
            if {[llength $ends] == 0} {
                error "handoff timing: no $side path in $scene"
            }
            set worst [lindex $ends 0]
            lappend row [format %.4f [expr {[$worst slack] * 1e9}]]
            lappend endpoints [get_full_name [get_property $worst endpoint]]
        }
        puts $table [join [concat $row [unannotated $scene] $endpoints] "\t"]
        report_checks -scenes $scene -path_delay max -format full_clock_expanded -digits 3 \
            > $out/${scene}_setup.rpt
        report_checks -scenes $scene -path_delay min -format full_clock_expanded -digits 3 \
            > $out/${scene}_hold.rpt
    }
}
close $table
puts "handoff timing: [expr {[llength $modes] * [llength $corners]}] scenes timed into $out/timing.tsv"
