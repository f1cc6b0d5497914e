set block [ord::get_db_block]

proc scan_position {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc is_scan_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# CHAIN TRACE
# A chain is followed from its scan_in port through the scan inputs, past the
# buffers that repair put on long scan wires.
proc next_scan_flop {net} {
    global scan_flop_pattern
    set buffers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp $scan_flop_pattern [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
            return $inst
        }
        if {[is_scan_buffer $inst]} {
            lappend buffers $inst
        }
    }
    foreach inst $buffers {
        set found [next_scan_flop [[$inst findITerm Y] getNet]]
        if {$found ne ""} {
            return $found
        }
    }
    return ""
}

proc trace_scan_chain {chain} {
    global block
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {[set inst [next_scan_flop $net]] ne ""} {
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
    if {![llength $flops]} {
        error "scan reorder: chain $chain has no flip-flop"
    }
    set out [$block findBTerm "scan_out\[$chain\]"]
    set last_net [[[lindex $flops end] findITerm QN] getNet]
    set end_net [$out getNet]
    while {$end_net ne $last_net} {
        set driver ""
        foreach iterm [$end_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![is_scan_buffer $driver]} {
            error "scan reorder: chain $chain does not end on scan_out\[$chain\]"
        }
        set end_net [[$driver findITerm A] getNet]
    }
    return $flops
}

# ORDER BY CLOCK NET
# Each chain visits the flip-flops of one clock net together, so that a
# shift step crosses between nets, whose arrivals can differ by 30 ps, only
# once a net. Within a net and between nets the next flip-flop is the
# nearest. The last flip-flop stays last, since it was chosen to end the
# chain safely.
proc clock_net_order {flops start} {
    set last [lindex $flops end]
    set groups [dict create]
    foreach inst [lrange $flops 0 end-1] {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $inst [scan_position $inst]]
    }
    set last_group [[[$last findITerm CLK] getNet] getName]
    set position $start
    set order {}
    while {[dict size $groups]} {
        set best ""
        set best_distance -1
        dict for {name members} $groups {
            if {$name eq $last_group && [dict size $groups] > 1} {
                continue
            }
            foreach member $members {
                set distance [scan_distance $position [lindex $member 1]]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $name
                    set best_distance $distance
                }
            }
        }
        set remaining [dict get $groups $best]
        dict unset groups $best
        while {[llength $remaining]} {
            set nearest 0
            set nearest_distance -1
            set index 0
            foreach member $remaining {
                set distance [scan_distance $position [lindex $member 1]]
                if {$nearest_distance < 0 || $distance < $nearest_distance} {
                    set nearest $index
                    set nearest_distance $distance
                }
                incr index
            }
            lassign [lindex $remaining $nearest] inst position
            lappend order $inst
            set remaining [lreplace $remaining $nearest $nearest]
        }
    }
    lappend order $last
    return $order
}

# RESTITCH
proc remove_idle_buffers {nets} {
    global block
    set removed 0
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            set loads 0
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                } else {
                    incr loads
                }
            }
            if {$loads || [llength [$net getBTerms]] || $driver eq "" || ![is_scan_buffer $driver]} {
                continue
            }
            set input [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            lappend next $input
            incr removed
        }
        set nets $next
    }
    return $removed
}

set scan_crossings_before 0
set scan_crossings_after 0
set scan_buffers_removed 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set flops [trace_scan_chain $chain]
    set head [[[lindex $flops 0] findITerm SI] getNet]
    set pin_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    set order [clock_net_order $flops [list [$pin_box xMin] [$pin_box yMin]]]

    set released {}
    foreach inst $flops {
        set iterm [$inst findITerm SI]
        lappend released [$iterm getNet]
        $iterm disconnect
    }
    set net $head
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }
    incr scan_buffers_removed [remove_idle_buffers [lsort -unique $released]]

    foreach list [list $flops $order] counter {scan_crossings_before scan_crossings_after} {
        set previous ""
        foreach inst $list {
            set clock_net [[$inst findITerm CLK] getNet]
            if {$previous ne "" && $clock_net ne $previous} {
                incr $counter
            }
            set previous $clock_net
        }
    }
}
puts "scan reorder: $scan_crossings_before shift steps between clock nets before, $scan_crossings_after after, $scan_buffers_removed idle buffers removed"
