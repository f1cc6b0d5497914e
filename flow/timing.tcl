# LIBRARIES
# The slow Liberty is read first, so pins and functions come from it. Each
# scene then takes its delays from the corner that it names. The SRAM has a
# typical view alone, which serves both corners under the SDC's derates.
proc read_corner_libraries {} {
    global slow_liberty fast_liberty sram_liberty
    foreach liberty [concat $slow_liberty [list $sram_liberty] $fast_liberty] {
        read_liberty $liberty
    }
}

# MODES AND SCENES
# Both modes are timed at both corners, so that hold repair also sees the
# scan shift paths at the fast corner. The scenes are made before the
# constraints are read, because at_mean_arrival measures the tree in each.
# Each scene has a mode of its own, so that its ports can count from its own
# corner's mean clock arrival (see PORT REFERENCE).
proc define_timing_scenes {} {
    global slow_liberty fast_liberty sram_liberty timing_modes
    set corners [dict create \
        slow [concat $slow_liberty [list $sram_liberty]] \
        fast [concat $fast_liberty [list $sram_liberty]]]
    foreach {mode file} $timing_modes {
        foreach corner [dict keys $corners] {
            set_mode ${mode}_$corner
        }
    }
    foreach {mode file} $timing_modes {
        dict for {corner libraries} $corners {
            define_scene ${mode}_$corner -mode ${mode}_$corner -liberty $libraries
        }
    }

    # The fast RVT Liberty has a plain XOR and XNOR arc that the slow one
    # lacks, and the timer warns of it (STA-1122) at its first update. That
    # update is made here, so that the constraint guards see none of it.
    sta::worst_slack_cmd max
}

# A command that names no scene warns once there are several, so each
# scene's mode is read and checked with that scene named.
proc read_mode_constraints {} {
    global timing_modes
    set ::port_reference_cache {}
    foreach {mode file} $timing_modes {
        foreach corner {slow fast} {
            set_scene ${mode}_$corner
            set ::port_reference_scene ${mode}_$corner
            read_constraints $file
            check_endpoints
        }
    }
    unset ::port_reference_scene
    set_scene [lindex $timing_modes 0]_slow
}

# CONSTRAINTS ON PARASITICS
# The register at the mean clock arrival must be found with the wires
# annotated, as sign-off finds it. Found before them, it lay 7.5 ps after the
# fast corner's mean on run R10, and the flow read that much more hold at
# every port. A set_load in the constraints is not seen until the parasitics
# come again, so they are annotated before and after the constraints.
proc read_mode_constraints_on {parasitics} {
    uplevel 1 $parasitics
    read_mode_constraints
    uplevel 1 $parasitics
}

# ROUTED LAYOUT
# A routed database with its extraction, timed as the final stage times it.
proc read_routed_layout {layout spef} {
    foreach file [list $layout $spef] {
        if {![file exists $file]} {
            error "routed layout: $file is missing"
        }
    }
    read_corner_libraries
    read_db $layout
    define_timing_scenes
    set ::clock_tree_built 1
    read_mode_constraints_on [list read_scene_parasitics $spef]
}

# PORT REFERENCE
# The port budgets count from a register at the mean clock arrival. Sign-off
# times one corner a session and takes the register nearest that corner's
# mean. With every corner in one session the helper takes one register for
# all of them, which can lie off the mean at one corner. The SDC therefore
# asks for this scene's own register here.
proc scene_clock_arrivals {clock scene} {
    # A mode has no clock until its own file is read, so the arrivals are
    # measured anew for each scene.
    set key "$scene $clock"
    if {![dict exists $::port_reference_cache $key]} {
        dict set ::port_reference_cache $key [::clock_arrival::sinks $clock]
    }
    set found [dict get $::port_reference_cache $key]
    if {![dict size $found]} {
        return {}
    }
    if {![dict exists $found $scene]} {
        error "port reference: no clock arrival of $clock in scene $scene"
    }
    return [dict get $found $scene]
}

proc scene_port_reference {clock scene} {
    set pins [scene_clock_arrivals $clock $scene]
    if {![dict size $pins]} {
        return [list -clock $clock]
    }
    set mean [::clock_arrival::mean $pins]
    set ranked [lmap {pin time} $pins {list [expr {abs($time - $mean)}] [get_full_name $pin] $pin}]
    set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
    return [list -clock $clock -reference_pin [lindex $nearest 2]]
}

# Mean clock arrival in ps of the scene's registers, as the ports count from it.
proc scene_mean_arrival {clock scene} {
    set pins [scene_clock_arrivals $clock $scene]
    if {![dict size $pins]} {
        error "mean clock arrival: no register of $clock timed in scene $scene"
    }
    return [::clock_arrival::mean $pins]
}

# EXTRACTED PARASITICS
# The kit has one set of extraction rules. Each scene reads the file on its
# own, since a single read left the fast scene's hold 6 ps off sign-off's.
proc read_scene_parasitics {spef} {
    foreach scene [sta::scenes] {
        read_spef -corner [$scene name] $spef
    }
}

# DESIGN RULE MARKERS
# Markers that touch a signal net, as sign-off counts them. The others lie
# between supply wires, cells and blockages, such as the rail that ends on
# the corner of the keep-out's routing obstruction, and sign-off leaves
# those to the decks.
proc signal_marker_count {report} {
    set supplies {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            lappend supplies [$net getName]
        }
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    set count 0
    foreach sources [regexp -all -inline -line {^\s*srcs:.*$} $text] {
        foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
            if {$name ni $supplies} {
                incr count
                break
            }
        }
    }
    return $count
}

# SLACK BY SCENE
# Times are in ps. Hold is the worst early slack, TNS sums the failing ends.
proc report_scene_slack {stage file} {
    set lines [list [format "%-12s %10s %10s %10s %10s" scene "WNS" "TNS" "hold WNS" "hold TNS"]]
    foreach scene [sta::scenes] {
        set values {}
        foreach side {max min} {
            set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
            lappend values [format %.1f $worst] [format %.1f $total]
        }
        lappend lines [format "%-12s %10s %10s %10s %10s" [$scene name] {*}$values]
    }
    set text [join $lines \n]
    puts "$stage slack (ps)\n$text"
    set channel [open $file w]
    puts $channel $text
    close $channel
}

# LIMITS
# Counts of pins over Liberty's or the SDC's slew, load and fanout limits.
proc report_limit_violations {stage} {
    set slews [sta::max_slew_violation_count]
    set loads [sta::max_capacitance_violation_count]
    set fanouts [sta::max_fanout_violation_count]
    puts "$stage limits: $slews slew, $loads capacitance and $fanouts fanout violations"
}

# SCAN ENABLE CASE
# scan_en is held by case analysis in both modes, so the timer gives the
# scan enable network no slew, and neither repair nor the limit reports see
# it. In run R13 a branch that placement had rebuffered drove 23 clock-gate
# enables at 382 ps, where the limit is 320 and sign-off saw it. This lifts
# the case in every scene, until the constraints are read again.
proc lift_scan_enable_case {} {
    global timing_modes
    foreach {mode file} $timing_modes {
        foreach corner {slow fast} {
            set_scene ${mode}_$corner
            unset_case_analysis [get_ports scan_en]
        }
    }
    set_scene [lindex $timing_modes 0]_slow
}

# SCAN ENABLE TREE
# The buffers of the tree, found from the port down.
proc scan_enable_buffers {} {
    set buffers {}
    set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
                    lappend buffers $inst
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    return $buffers
}

proc check_scan_enable_tree {} {
    global scan_enable_fanout
    set net [[[ord::get_db_block] findBTerm scan_en] getNet]
    set roots 0
    foreach iterm [$net getITerms] {
        if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            error "scan enable tree: scan_en drives [[$iterm getInst] getName] directly"
        }
        incr roots
    }
    if {$roots == 0 || $roots > $scan_enable_fanout} {
        error "scan enable tree: scan_en drives $roots buffers"
    }
    puts "scan enable tree: scan_en drives $roots of [llength [scan_enable_buffers]] buffers"
}

# THRESHOLD VOLTAGES
proc report_vt_mix {stage} {
    set counts [dict create L 0 R 0 SL 0]
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
            dict incr counts $flavour
            incr total
        }
    }
    set shares {}
    dict for {flavour count} $counts {
        lappend shares [format "%s %.1f%%" [dict get {L LVT R RVT SL SLVT} $flavour] [expr {100.0 * $count / $total}]]
    }
    puts "$stage threshold voltages: $total cells, [join $shares {, }]"
}

# ENDPOINT SLACK
# Setup slack of every endpoint in the main mode at the slow corner, one line
# each, which the stage margins are judged from. An endpoint that ends paths
# of several groups keeps its worst.
proc write_endpoint_slack {stage} {
    global report_dir timing_modes
    set scene [lindex $timing_modes 0]_slow
    set names [lmap defined [sta::scenes] {$defined name}]
    if {$scene in $names} {
        set paths [find_timing_paths -path_delay max -group_path_count 100000000 -scenes $scene]
    } elseif {[llength $names] == 1} {
        set paths [find_timing_paths -path_delay max -group_path_count 100000000]
    } else {
        error "endpoint slack: no scene $scene among [join $names {, }]"
    }
    set slacks [dict create]
    foreach path $paths {
        set pin [get_full_name [$path pin]]
        set slack [sta::time_sta_ui [$path slack]]
        if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
            dict set slacks $pin $slack
        }
    }
    if {![dict size $slacks]} {
        error "endpoint slack: no timed endpoint at $stage"
    }
    set file $report_dir/endpoint_slack_$stage.tsv
    set channel [open $file w]
    puts $channel "endpoint\tslack_ps"
    foreach {pin slack} [lsort -stride 2 -index 1 -real $slacks] {
        puts $channel [format "%s\t%.2f" $pin $slack]
    }
    close $channel
    puts "endpoint slack: [dict size $slacks] endpoints at $stage in $file"
}
