set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
source $setup_file
source $flow_dir/guards.tcl
source $flow_dir/timing.tcl
set_thread_count $threads

# The SRAMs hang on the register tree, so each one's clock must arrive with
# the registers that write and read it. The bound is the one that the port
# registers keep to the mean at this kit (30 ps).
set sram_offset_limit [env_or_default SRAM_OFFSET_LIMIT 30.0]
set layout_file [env_or_default LAYOUT $pnr_dir/6_final.odb]
set spef_file [env_or_default SPEF $pnr_dir/6_final.spef]
set result_file [env_or_default RESULT $report_dir/clock_arrival.rpt]

# DESIGN
read_routed_layout $layout_file $spef_file

# REGISTER GROUPS
# Clock pins of the registers next to each group of ports, found through
# the logic between them.
proc clock_pins_of {pins} {
    set clocks {}
    foreach pin $pins {
        set name [get_full_name $pin]
        set slash [string last / $name]
        if {$slash < 0} {
            continue
        }
        foreach candidate [get_pins -quiet "[string range $name 0 [expr {$slash - 1}]]/CLK"] {
            lappend clocks [get_full_name $candidate]
        }
    }
    return [lsort -unique $clocks]
}

proc first_registers {ports} {
    return [clock_pins_of [get_fanout -from [get_ports $ports] -endpoints_only -flat]]
}

proc last_registers {ports} {
    set starts [get_fanin -to [get_ports $ports] -startpoints_only -flat]
    return [lsort -unique [lsearch -all -inline [lmap pin $starts {get_full_name $pin}] */*]]
}

set groups [dict create \
    ingress_inputs [first_registers {ingress*_valid ingress*_hp ingress*_request*}] \
    ingress_credits [last_registers {ingress*_credit*}] \
    egress_outputs [last_registers {egress*_valid egress*_flit*}] \
    slice_inputs [first_registers {egress*_credit report*}]]

set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "CLOCK"} {
            dict lappend sram_clocks [$inst getName] "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[dict size $sram_clocks] != 8} {
    error "clock arrival: [dict size $sram_clocks] SRAMs found, 8 expected"
}
dict for {name pins} $groups {
    if {![llength $pins]} {
        error "clock arrival: no register found for $name"
    }
}

# SRAM NEIGHBOURS
# The registers that drive an SRAM's inputs and those that its read data
# reaches, without the SRAM itself.
proc sram_neighbours {inst} {
    set inputs {}
    set outputs {}
    foreach pin [get_pins $inst/*] {
        set direction [get_property $pin direction]
        if {$direction eq "input" && ![regexp {clk$} [get_full_name $pin]]} {
            lappend inputs $pin
        } elseif {$direction eq "output"} {
            lappend outputs $pin
        }
    }
    set writers [lsearch -all -inline [lmap pin [get_fanin -to $inputs -startpoints_only -flat] {get_full_name $pin}] */*]
    set readers [clock_pins_of [get_fanout -from $outputs -endpoints_only -flat]]
    return [lsort -unique [concat $writers $readers]]
}

# ARRIVALS
# The late arrival is the slow corner's and the early one the fast corner's.
# Registers of another clock, or none, have no arrival of this edge and are
# left out of the mean.
proc arrival {pin side} {
    set value [get_property [get_pins $pin] arrival_${side}_rise]
    if {![string is double -strict $value]} {
        error "clock arrival: no arrival at $pin"
    }
    return $value
}

proc finite {values} {
    return [lmap value $values {
        if {abs($value) > 1e6} continue
        set value
    }]
}

proc summary {values} {
    set sorted [lsort -real $values]
    set total 0.0
    foreach value $sorted {
        set total [expr {$total + $value}]
    }
    return [list [lindex $sorted 0] [expr {$total / [llength $sorted]}] [lindex $sorted end]]
}

set lines {}
set worst_offset 0.0
foreach {side corner} {max slow min fast} {
    lappend lines "$side arrival at the $corner corner (ps)"
    lappend lines [format "  %-16s %6s %8s %8s %8s" group count min mean max]
    dict for {name pins} $groups {
        set values [finite [lmap pin $pins {arrival $pin $side}]]
        if {[llength $values] != [llength $pins]} {
            error "clock arrival: [expr {[llength $pins] - [llength $values]}] registers of $name have no arrival"
        }
        lassign [summary $values] low mean high
        lappend lines [format "  %-16s %6d %8.1f %8.1f %8.1f" $name [llength $pins] $low $mean $high]
    }
    dict for {inst pins} $sram_clocks {
        set values [finite [lmap pin [sram_neighbours $inst] {arrival $pin $side}]]
        if {![llength $values]} {
            error "clock arrival: no clocked register reaches $inst"
        }
        lassign [summary $values] low mean high
        foreach pin $pins {
            set offset [expr {[arrival $pin $side] - $mean}]
            set worst_offset [expr {max($worst_offset, abs($offset))}]
            lappend lines [format "  %-44s %8.1f, %+6.1f from %d registers (%.1f to %.1f)" \
                [string map {\\ {}} $pin] [arrival $pin $side] $offset [llength $values] $low $high]
        }
    }
}
if {$worst_offset > $sram_offset_limit} {
    lappend lines [format "clock arrival: FAIL, an SRAM clock is %.1f ps off its registers' mean, over %.1f" $worst_offset $sram_offset_limit]
} else {
    lappend lines [format "clock arrival: PASS, every SRAM clock within %.1f ps of its registers' mean" $sram_offset_limit]
}
lappend lines [format "sram_clock_offset_ps = %.1f" $worst_offset]

set channel [open $result_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {$worst_offset > $sram_offset_limit} {
    exit 1
}
