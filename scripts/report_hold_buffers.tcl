set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
source $setup_file
source $flow_dir/guards.tcl
source $flow_dir/timing.tcl
set_thread_count $threads

set layout_file [env_or_default LAYOUT $pnr_dir/6_final.odb]
set spef_file [env_or_default SPEF $pnr_dir/6_final.spef]
set result_file [env_or_default RESULT $report_dir/hold_buffers.rpt]

# DESIGN
read_routed_layout $layout_file $spef_file

# HOLD BUFFERS
# Hold repair names its buffers hold<number>. Each is put in the class of the
# worst fast-corner hold path through it, in either mode.
set block [ord::get_db_block]
set buffers {}
set area 0.0
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        lappend buffers [$inst getName]
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
if {![llength $buffers]} {
    error "hold buffers: none found in $layout_file"
}

set fast_scenes {}
foreach {mode file} $timing_modes {
    lappend fast_scenes ${mode}_fast
}
proc endpoint_class {path_end} {
    global synchronizer_first_stage
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    if {[$start is_top_level_port]} {
        return input_ports
    }
    if {[$end is_top_level_port]} {
        return output_ports
    }
    foreach pin [list $start $end] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            return sram_pins
        }
    }
    set end_name [get_full_name $end]
    if {[string match $synchronizer_first_stage $end_name]} {
        return synchronizers
    }
    if {[regexp {/SI$} $end_name]} {
        return scan_shift
    }
    return register_to_register
}

set classes {input_ports output_ports sram_pins synchronizers scan_shift register_to_register}
set counts [dict create]
set endpoints [dict create]
set skews [dict create]
foreach class $classes {
    dict set counts $class 0
    dict set endpoints $class {}
    dict set skews $class {}
}
set unplaced 0
foreach name $buffers {
    set worst ""
    foreach scene $fast_scenes {
        set found [find_timing_paths -path_delay min -through [get_pins $name/Y] -scenes $scene]
        foreach path_end $found {
            if {$worst eq "" || [$path_end slack] < [lindex $worst 0]} {
                set worst [list [$path_end slack] $path_end $scene]
            }
        }
    }
    if {$worst eq ""} {
        incr unplaced
        continue
    }
    lassign $worst slack path_end scene
    set class [endpoint_class $path_end]
    dict incr counts $class
    dict lappend endpoints $class [get_full_name [get_property $path_end endpoint]]

    # Skew that the buffer makes up for: how far the capture clock comes
    # after the launch clock, less the common path's credit, with the
    # derates of the hold check. A port launches at its reference register.
    set capture [expr {[sta::time_sta_ui [$path_end target_clk_delay]] + [sta::time_sta_ui [$path_end check_crpr]]}]
    set start [get_property $path_end startpoint]
    if {[$start is_top_level_port]} {
        set launch [sta::time_sta_ui [[lindex [$path_end points] 0] arrival]]
    } else {
        set clock_pins [get_pins -quiet -of_objects [$start instance] -filter "is_clock == 1"]
        if {[llength $clock_pins] != 1} {
            error "hold buffers: no single clock pin on the launch register of $name"
        }
        set launch [get_property [lindex $clock_pins 0] arrival_min_rise]
    }
    set skew [expr {$capture - $launch}]
    dict lappend skews $class $skew
}
if {$unplaced} {
    error "hold buffers: $unplaced buffers lie on no timed hold path"
}

# REPORT
proc median {values} {
    if {![llength $values]} {
        return 0.0
    }
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set lines {}
lappend lines [format "hold buffers: %d, %.1f um2, in %s" [llength $buffers] $area [file tail $layout_file]]
lappend lines [format "%-22s %8s %10s %12s %12s" class buffers endpoints "skew median" "skew max"]
foreach class $classes {
    set values [dict get $skews $class]
    set maximum [expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : 0.0}]
    lappend lines [format "%-22s %8d %10d %12.1f %12.1f" $class [dict get $counts $class] \
        [llength [lsort -unique [dict get $endpoints $class]]] [median $values] $maximum]
}
lappend lines "skew: ps by which the capture clock follows the launch clock at the fast corner, less the common path credit"

set channel [open $result_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
