set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
source $setup_file
source $flow_dir/guards.tcl
source $flow_dir/timing.tcl
set_thread_count $threads

set corner [env_or_default CORNER SS]
set layout_file [env_or_default LAYOUT $pnr_dir/6_final.odb]
set spef_file [env_or_default SPEF $pnr_dir/6_final.spef]
set result_file [env_or_default RESULT $report_dir/endpoint_classes_$corner.rpt]
set result_stem [file rootname $result_file]

# CORNER
# Each session loads the Liberty of one corner alone, as sign-off does. With
# several corners loaded, a scene can take delays from another's Liberty.
set corner_lists {SS slow_liberty TT typical_liberty FF fast_liberty}
if {![dict exists $corner_lists $corner]} {
    error "endpoint classes: CORNER is $corner, not one of SS, TT and FF"
}
set corner_list [dict get $corner_lists $corner]
if {![info exists $corner_list]} {
    error "endpoint classes: the set-up $setup_file has no $corner_list for corner $corner"
}
set libraries [concat [set $corner_list] [list $sram_liberty]]
foreach file [concat $libraries [list $layout_file $spef_file] [dict values $timing_modes]] {
    if {![file exists $file]} {
        error "endpoint classes: $file is missing"
    }
}

# DESIGN
foreach liberty $libraries {
    read_liberty $liberty
}
read_db $layout_file

# SCENES
set scenes {}
foreach {mode file} $timing_modes {
    set_mode $mode
}
foreach {mode file} $timing_modes {
    define_scene ${mode}_$corner -mode $mode -liberty $libraries
    lappend scenes ${mode}_$corner
}

# CONSTRAINTS
# The ports count from the register nearest the scene's own mean clock
# arrival, measured with the wires annotated. The parasitics are read again
# afterwards, because the constraints' set_load is not seen until then.
set ::clock_tree_built 1
set ::port_reference_cache {}
read_scene_parasitics $spef_file
foreach {mode file} $timing_modes {
    set_scene ${mode}_$corner
    set ::port_reference_scene ${mode}_$corner
    read_constraints $file
    check_endpoints
}
unset ::port_reference_scene
read_scene_parasitics $spef_file
set main_scene [lindex $scenes 0]
set_scene $main_scene

# PORT GROUPS
proc port_names {patterns} {
    set names [dict create]
    foreach port [get_ports -quiet $patterns] {
        if {[get_property $port direction] eq "input"} {
            dict set names [get_full_name $port] 1
        }
    }
    if {![dict size $names]} {
        error "endpoint classes: no input port matches $patterns"
    }
    return $names
}
set ingress_inputs [port_names {ingress?_valid ingress?_hp ingress?_request*}]
set slice_inputs [port_names {egress?_credit report?_*}]

# CLASSES
# A path to or from an SRAM pin counts as an SRAM path even where the macro
# lies under a queue (g_port[N].u_queue.u_sram), so the allocator loop holds
# register pairs alone.
set classes {{allocator loop} {ingress inputs} {egress and report ports} {SRAM paths} {other register paths}}

proc path_class {path} {
    global allocator_loop_cells ingress_inputs slice_inputs
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_port [$start is_top_level_port]
    set end_port [$end is_top_level_port]
    set start_name [get_full_name $start]
    set on_macro 0
    set in_loop 1
    foreach pin [list $start $end] port [list $start_port $end_port] {
        if {$port} {
            set in_loop 0
        } elseif {[get_property [$pin instance] is_macro]} {
            set on_macro 1
            set in_loop 0
        } elseif {![regexp $allocator_loop_cells [get_full_name [$pin instance]]]} {
            set in_loop 0
        }
    }
    if {$in_loop} {
        return {allocator loop}
    }
    if {$start_port && [dict exists $ingress_inputs $start_name]} {
        return {ingress inputs}
    }
    if {$end_port || ($start_port && [dict exists $slice_inputs $start_name])} {
        return {egress and report ports}
    }
    if {$on_macro} {
        return {SRAM paths}
    }
    if {!$start_port} {
        return {other register paths}
    }
    error "endpoint classes: no class for [get_full_name $end], launched from $start_name"
}

# Hierarchy of the register that holds a pin, with the port and slice
# indices folded, so that the eight copies of a unit count together.
proc unit_of {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    set name [string map {\\ {}} [get_full_name [$pin instance]]]
    set dot [string last . $name]
    if {$dot < 0} {
        return top
    }
    regsub -all {\[[0-9]+\]} [string range $name 0 [expr {$dot - 1}]] {[*]} unit
    return $unit
}

# FAILING ENDPOINTS
# Path ends live only until the next search, so each one is read out here.
# An endpoint that ends paths of several groups keeps its worst.
proc failing_endpoints {scene side} {
    set worst [dict create]
    foreach path [find_timing_paths -path_delay $side -group_path_count 100000000 -slack_max 0 -scenes $scene] {
        set slack [sta::time_sta_ui [$path slack]]
        if {$slack >= 0.0} {
            continue
        }
        set pin [get_full_name [$path pin]]
        if {[dict exists $worst $pin] && $slack >= [dict get $worst $pin slack]} {
            continue
        }
        dict set worst $pin [dict create slack $slack class [path_class $path] \
            start [get_full_name [get_property $path startpoint]] \
            launch_unit [unit_of [get_property $path startpoint]] \
            capture_unit [unit_of [get_property $path endpoint]]]
    }
    return $worst
}

proc worst_timed_path {scene side} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -scenes $scene] {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [$path pin]]]
        }
    }
    if {$worst eq ""} {
        error "endpoint classes: no $side path is timed in scene $scene"
    }
    return $worst
}

proc summary_line {label endpoints} {
    set total 0.0
    set least ""
    dict for {pin values} $endpoints {
        set slack [dict get $values slack]
        set total [expr {$total + $slack}]
        if {$least eq "" || $slack < $least} {
            set least $slack
        }
    }
    set least [expr {$least eq "" ? "-" : [format %.1f $least]}]
    return [format "  %-34s %7d %9s %11.1f" $label [dict size $endpoints] $least $total]
}

proc top_units {endpoints key count} {
    set groups [dict create]
    dict for {pin values} $endpoints {
        dict set groups [dict get $values $key] $pin $values
    }
    set ranked [lmap {unit members} $groups {list [dict size $members] $unit}]
    set lines {}
    foreach entry [lrange [lsort -integer -decreasing -index 0 [lsort -index 1 $ranked]] 0 [expr {$count - 1}]] {
        set unit [lindex $entry 1]
        lappend lines [summary_line "  $unit" [dict get $groups $unit]]
    }
    return $lines
}

# SLACK BY CLASS
set checks {max setup min hold}
set period [format %g [get_property [get_clocks clk] period]]
set lines [list "Failing endpoints of [file tail $layout_file] at $corner, clk period $period ps in $main_scene"]
lappend lines "Constraints: [join [dict values $timing_modes] {, }]"
lappend lines "Parasitics: $spef_file"
set table [open $result_stem.tsv w]
puts $table "scene\tcheck\tendpoint\tslack_ps\tclass\tstartpoint"
foreach scene $scenes {
    foreach {side check} $checks {
        set scene_object [lindex [lmap defined [sta::scenes] {
            if {[$defined name] ne $scene} continue
            set defined
        }] 0]
        set worst_slack [sta::time_sta_ui [sta::worst_slack_scene $scene_object $side]]
        set timer_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene_object $side]]
        if {![string is double -strict $worst_slack] || abs($worst_slack) > 1e6} {
            error "endpoint classes: no $check slack in scene $scene"
        }
        lassign [worst_timed_path $scene $side] path_slack path_start path_end
        set endpoints [failing_endpoints $scene $side]

        # The endpoints found must add up to the timer's own total, or some were missed.
        set total 0.0
        dict for {pin values} $endpoints {
            set total [expr {$total + [dict get $values slack]}]
        }
        if {abs($total - $timer_total) > 0.05 + 1e-5 * abs($timer_total)} {
            error [format "endpoint classes: %s %s endpoints add up to %.2f ps, the timer's TNS is %.2f ps" \
                $scene $check $total $timer_total]
        }

        lappend lines ""
        lappend lines [format "%s in %s: worst slack %.1f ps, TNS %.1f ps, %d failing endpoints" \
            $check $scene $worst_slack $timer_total [dict size $endpoints]]
        lappend lines [format "  worst path %.1f ps from %s to %s" $path_slack $path_start $path_end]
        lappend lines [format "  %-34s %7s %9s %11s" class count "WNS (ps)" "TNS (ps)"]
        foreach class $classes {
            set members [dict filter $endpoints script {pin values} {
                expr {[dict get $values class] eq $class}
            }]
            lappend lines [summary_line $class $members]
            if {$class eq {other register paths} && [dict size $members]} {
                lappend lines "  by capture unit"
                lappend lines {*}[top_units $members capture_unit 6]
                lappend lines "  by launch unit"
                lappend lines {*}[top_units $members launch_unit 6]
            }
        }
        foreach {pin values} [lsort -stride 2 -index {1 1} -real $endpoints] {
            puts $table [format "%s\t%s\t%s\t%.2f\t%s\t%s" $scene $check $pin \
                [dict get $values slack] [dict get $values class] [dict get $values start]]
        }
    }
}
close $table

# WORST PATHS AND THEIR CLOCKS
# The worst setup path of the allocator loop and of the ingress inputs in the
# main mode, failing or not. An input port launches at its reference
# register, so the launch clock is traced to that register.
proc clock_cells {pin} {
    set name [get_full_name $pin]
    set inst [sta::sta_to_db_inst [$pin instance]]
    set term [$inst findITerm [string range $name [expr {[string last / $name] + 1}] end]]
    set cells {}
    while {[llength $cells] < 64} {
        set net [$term getNet]
        set driver [$net getFirstOutput]
        if {$driver in {NULL {}}} {
            if {[llength [$net getBTerms]]} {
                return [lreverse $cells]
            }
            error "endpoint classes: clock net [$net getName] has no driver"
        }
        set cell [$driver getInst]
        lappend cells [[$cell getMaster] getName]
        set term ""
        foreach input {CLK A} {
            set candidate [$cell findITerm $input]
            if {$candidate ni {NULL {}}} {
                set term $candidate
                break
            }
        }
        if {$term eq ""} {
            error "endpoint classes: clock cell [$cell getName] has no CLK or A pin"
        }
    }
    error "endpoint classes: clock path to $name has no root"
}

proc clock_pin_of {pin} {
    set clock_pins [get_pins -quiet -of_objects [$pin instance] -filter "is_clock == 1"]
    if {[llength $clock_pins] != 1} {
        error "endpoint classes: no single clock pin on [get_full_name [$pin instance]]"
    }
    return [lindex $clock_pins 0]
}

proc level_text {cells} {
    set buffers [llength [lsearch -all -regexp $cells {^(BUF|INV)}]]
    set gates [llength [lsearch -all -regexp $cells {^ICG}]]
    return [format "%d levels (%d buffers, %d ICG)" [llength $cells] $buffers $gates]
}

set loop_registers {}
foreach register [all_registers -cells] {
    if {![get_property $register is_macro] && [regexp $allocator_loop_cells [get_full_name $register]]} {
        lappend loop_registers $register
    }
}
if {![llength $loop_registers]} {
    error "endpoint classes: no register matches $allocator_loop_cells"
}
set details [list \
    allocator_loop [list -from $loop_registers -to $loop_registers] \
    ingress_inputs [list -from [get_ports [dict keys $ingress_inputs]]]]
lappend lines ""
lappend lines "Worst setup paths in $main_scene, clock latencies from the clk edge"
foreach {name selection} $details {
    set worst ""
    foreach path [find_timing_paths -path_delay max {*}$selection -scenes $main_scene] {
        if {$worst eq "" || [$path slack] < [$worst slack]} {
            set worst $path
        }
    }
    if {$worst eq ""} {
        error "endpoint classes: no $name path is timed in $main_scene"
    }
    set start [get_property $worst startpoint]
    set end [get_property $worst endpoint]
    set slack [sta::time_sta_ui [$worst slack]]
    set capture [sta::time_sta_ui [$worst target_clk_delay]]
    set credit [sta::time_sta_ui [$worst check_crpr]]
    if {[$start is_top_level_port]} {
        set launch_pin [lindex [scene_port_reference clk $main_scene] end]
    } else {
        set launch_pin [clock_pin_of $start]
    }
    set launch [get_property $launch_pin arrival_max_rise]
    set launch_cells [clock_cells $launch_pin]
    set capture_cells [clock_cells [clock_pin_of $end]]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    report_checks -path_delay max -from $start -to $end -scenes $main_scene -format full_clock_expanded \
        -fields {slew cap fanout} -digits 2 > ${result_stem}_$name.rpt

    lappend lines [format "  %s: %.1f ps from %s to %s" [string map {_ { }} $name] $slack $start_name $end_name]
    lappend lines [format "    launch  %7.1f ps at %s, %s" $launch [get_full_name $launch_pin] [level_text $launch_cells]]
    lappend lines [format "    capture %7.1f ps, %s, common path credit %.1f ps" $capture [level_text $capture_cells] $credit]
    lappend lines "    path in [file tail ${result_stem}_$name.rpt]"
}

# REPORT
set channel [open $result_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
