set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $setup_file
source $flow_dir/guards.tcl
source $flow_dir/timing.tcl
set_thread_count $threads
file mkdir $report_dir

# DESIGN
read_corner_libraries
read_db $pnr_dir/2_place.odb
define_timing_scenes
read_mode_constraints
source $rc_file
set_dont_use [concat $dont_use $hold_buffers]
set_routing_layers -signal $min_route_layer-$max_route_layer
set_wire_rc -clock -layer $clock_wire_layer

# SCAN ENABLE TREE
# Repair resizes and removes buffers that were put in by hand, and on an
# earlier run it took the scan enable tree apart, so the tree is kept as it is.
foreach inst [scan_enable_buffers] {
    $inst setDoNotTouch 1
}

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocked an earlier
# block's SRAMs well ahead of its registers. The SRAM clock pins therefore
# leave their net for the build. Each pin then gets a BUFx12 of its own,
# beside the pin, first on the net above the leaf of the nearest register
# that shared that net. A pin loads about 25 fF, near what a leaf buffer
# drives. Hung on a leaf, the two pins slowed a BUFx4 leaf by 50 ps, and
# behind one BUFx12 for both they came 10 to 20 ps after their registers.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
            dict lappend srams $inst [list $iterm [$iterm getNet]]
        }
    }
}

set sram_clock_nets {}
dict for {inst pins} $srams {
    foreach pin $pins {
        lappend sram_clock_nets [[lindex $pin 1] getName]
    }
}
set sram_clock_nets [lsort -unique $sram_clock_nets]
set sram_neighbours {}
foreach name $sram_clock_nets {
    foreach iterm [[$block findNet $name] getITerms] {
        set inst [$iterm getInst]
        if {[regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
            lappend sram_neighbours [list {*}[lrange [$iterm getAvgXY] 1 2] $inst [$iterm getMTerm]]
        }
    }
}
if {![llength $sram_neighbours]} {
    error "SRAM clock pins: no register shares a net with them"
}
dict for {inst pins} $srams {
    foreach pin $pins {
        [lindex $pin 0] disconnect
    }
}
puts "SRAM clock pins: [dict size $srams] SRAMs off [join $sram_clock_nets {, }] during the build"

# CLOCK TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew -no_gate_clones

set index 0
dict for {inst pins} $srams {
    lassign [lrange [[lindex $pins 0 0] getAvgXY] 1 2] x y
    set best_distance -1
    foreach neighbour $sram_neighbours {
        lassign $neighbour u v register mterm
        set distance [expr {abs($u - $x) + abs($v - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best_distance $distance
            set register_pin [$register getITerm $mterm]
        }
    }
    set leaf_driver ""
    foreach iterm [[$register_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf_driver [$iterm getInst]
        }
    }
    if {$leaf_driver eq "" || ![regexp {^BUF} [[$leaf_driver getMaster] getName]]} {
        error "SRAM clock pins: the leaf of [[$register_pin getInst] getName] has no tree buffer"
    }
    set parent_net [[$leaf_driver findITerm A] getNet]
    set box [$inst getBBox]
    set offset [ord::microns_to_dbu [expr {$sram_halo + 1.0}]]
    if {$x < ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {[$box xMin] - $offset}]
    } else {
        set x [expr {[$box xMax] + $offset}]
    }
    foreach pin $pins {
        set iterm [lindex $pin 0]
        set name [[$iterm getMTerm] getName]
        $iterm connect $parent_net
        set y [lindex [$iterm getAvgXY] 2]
        insert_buffer -buffer_cell $clock_root_buffer -load_pins [get_pins [$inst getName]/$name] \
            -buffer_name sram_clock_${index}_${name}_buffer -net_name sram_clock_${index}_$name \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    puts "SRAM clock pins: [$inst getName] on buffers of its own below [$parent_net getName]"
    incr index
}

# CLOCK ROOTS
# The tree builder may leave a clock of few registers on its port net. Such a
# port gets a root buffer, so that every register sits behind a tree.
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        set name [get_full_name $port]
        set net [[$block findBTerm $name] getNet]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [$iterm getSigType] eq "CLOCK"} {
                incr sinks
            }
        }
        if {$sinks} {
            insert_buffer -net [get_nets [$net getName]] -buffer_cell $clock_root_buffer \
                -buffer_name ${name}_root_buffer -net_name ${name}_root
            puts "clock roots: $name drove $sinks clock pins and got a root buffer"
        }
    }
}
grade_step cts_tree_built
report_cts -out_file $report_dir/3_cts_tree.rpt

# SRAM CLOCK BALANCE
# On the parent of a register's leaf, an SRAM's clock came 10 to 40 ps after
# the registers that it exchanges data with, and the figure moved with the
# shape of the tree from one placement to the next, because that parent can
# sit one or two levels above the registers. Each SRAM buffer is therefore
# moved to the ungated tree net nearby whose arrival, plus the buffer's own
# delay, comes nearest the mean arrival of those registers at the slow corner.
proc sram_neighbour_clock_pins {inst} {
    set inputs {}
    set outputs {}
    foreach pin [get_pins [$inst getName]/*] {
        set direction [get_property $pin direction]
        if {$direction eq "input" && ![regexp {clk$} [get_full_name $pin]]} {
            lappend inputs $pin
        } elseif {$direction eq "output"} {
            lappend outputs $pin
        }
    }
    set pins [lsearch -all -inline [lmap pin [get_fanin -to $inputs -startpoints_only -flat] {get_full_name $pin}] */CLK]
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
        set name [get_full_name $pin]
        set slash [string last / $name]
        if {$slash > 0} {
            foreach clock_pin [get_pins -quiet "[string range $name 0 [expr {$slash - 1}]]/CLK"] {
                lappend pins [get_full_name $clock_pin]
            }
        }
    }
    return [lsort -unique $pins]
}

proc late_arrival {pin} {
    set value [get_property [get_pins $pin] arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "SRAM clock balance: no arrival at $pin"
    }
    return $value
}

proc ungated_tree_nets {port} {
    global block
    set found {}
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]] && ![string match sram_clock_* [$inst getName]]} {
                    set output [[$inst findITerm Y] getNet]
                    lappend found [list $output $inst]
                    lappend next $output
                }
            }
        }
        set nets $next
    }
    return $found
}

proc box_distance {box x y} {
    set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
    set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
    return [ord::dbu_to_microns [expr {$dx + $dy}]]
}

proc sram_offsets {balanced} {
    set offsets {}
    foreach {inst clock_pin buffer} $balanced {
        set target 0.0
        set neighbours [dict get $::sram_neighbour_pins $inst]
        foreach pin $neighbours {
            set target [expr {$target + [late_arrival $pin]}]
        }
        set target [expr {$target / [llength $neighbours]}]
        set arrival [late_arrival [$inst getName]/[[$clock_pin getMTerm] getName]]
        set tap_driver ""
        foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set tap_driver [$iterm getInst]
            }
        }
        set tap [late_arrival [$tap_driver getName]/[[[$tap_driver getMaster] findMTerm Y] getName]]
        dict set offsets $buffer [list [expr {$arrival - $target}] $target [expr {$arrival - $tap}]]
    }
    return $offsets
}

foreach scene [sta::scenes] {
    set_scene [$scene name]
    set_propagated_clock [all_clocks]
}
set_scene [lindex $timing_modes 0]_slow
estimate_parasitics -placement
set sram_neighbour_pins {}
set balanced {}
dict for {inst pins} $srams {
    dict set sram_neighbour_pins $inst [sram_neighbour_clock_pins $inst]
    if {![llength [dict get $sram_neighbour_pins $inst]]} {
        error "SRAM clock balance: no register exchanges data with [$inst getName]"
    }
    foreach pin $pins {
        set clock_pin [lindex $pin 0]
        set buffer ""
        foreach iterm [[$clock_pin getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set buffer [$iterm getInst]
            }
        }
        if {$buffer eq ""} {
            error "SRAM clock balance: [$inst getName] has a clock pin without a buffer"
        }
        lappend balanced $inst $clock_pin $buffer
    }
}
# Each buffer is tried at every size on its first net, which gives the
# delay that each size adds or takes away.
proc size_trials {balanced sizes} {
    set trials {}
    foreach name $sizes {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            error "SRAM clock balance: the kit has no $name"
        }
        foreach {inst clock_pin buffer} $balanced {
            $buffer swapMaster $master
        }
        estimate_parasitics -placement
        dict set trials $name [sram_offsets $balanced]
    }
    return $trials
}

proc keep_best_size {balanced trials} {
    foreach {inst clock_pin buffer} $balanced {
        set best ""
        dict for {name offsets} $trials {
            set error [expr {abs([lindex [dict get $offsets $buffer] 0])}]
            if {$best eq "" || $error < [lindex $best 1]} {
                set best [list $name $error]
            }
        }
        $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    }
    estimate_parasitics -placement
    return [sram_offsets $balanced]
}

set tree_nets [ungated_tree_nets clk]
set first_master [[lindex $balanced 2] getMaster]
set before [sram_offsets $balanced]
set trials [size_trials $balanced $sram_clock_buffer_sizes]
foreach {inst clock_pin buffer} $balanced {
    $buffer swapMaster $first_master
}
estimate_parasitics -placement

# Then each buffer in turn takes the net and size whose sum comes nearest
# the mean. A net slows a little with each buffer that it takes, so a move
# that comes out worse than before is taken back.
set offsets $before
foreach {inst clock_pin buffer} $balanced {
    lassign [dict get $offsets $buffer] offset target delay
    set input [$buffer findITerm A]
    set current [list [$input getNet] [[$buffer getMaster] getName]]
    lassign [lrange [$input getAvgXY] 1 2] x y
    set best $current
    set best_error [expr {abs($offset)}]
    dict for {name sized} $trials {
        set size_delay [expr {$delay + [lindex [dict get $sized $buffer] 0] - [lindex [dict get $before $buffer] 0]}]
        foreach candidate $tree_nets {
            lassign $candidate net driver
            if {[box_distance [$net getTermBBox] $x $y] > $sram_tap_radius} {
                continue
            }
            set error [expr {abs([late_arrival [$driver getName]/Y] + $size_delay - $target)}]
            if {$error < $best_error} {
                set best [list $net $name]
                set best_error $error
            }
        }
    }
    if {$best eq $current} {
        continue
    }
    foreach choice [list $best $current] {
        $input disconnect
        $input connect [lindex $choice 0]
        $buffer swapMaster [[ord::get_db] findMaster [lindex $choice 1]]
        estimate_parasitics -placement
        set moved [sram_offsets $balanced]
        if {abs([lindex [dict get $moved $buffer] 0]) < abs($offset)} {
            break
        }
    }
    set offsets $moved
}
set after [keep_best_size $balanced [size_trials $balanced $sram_clock_buffer_sizes]]
foreach {inst clock_pin buffer} $balanced {
    puts [format "SRAM clock balance: %s/%s %+.1f ps from its %d registers before, %+.1f after, %s on %s" [$inst getName] \
        [[$clock_pin getMTerm] getName] [lindex [dict get $before $buffer] 0] [llength [dict get $sram_neighbour_pins $inst]] \
        [lindex [dict get $after $buffer] 0] [[$buffer getMaster] getName] [[[$buffer findITerm A] getNet] getName]]
}

# SCAN ORDER
source $flow_dir/scan_reorder.tcl

# PORT BUDGETS
# The port delays count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_mode_constraints_on {estimate_parasitics -placement}
report_scene_slack "clock tree, before repair" $report_dir/3_cts_slack_built.rpt

# REPAIR
# Setup repair keeps the hold buffers barred. They are freed for hold repair
# alone, which then works on all four scenes.
grade_step cts_before_repair
repair_timing -setup -setup_margin $setup_margin
grade_step cts_before_hold
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_buffers

# DETAILED PLACEMENT
detailed_placement
check_placement
check_scan_enable_tree

# REPORTS
estimate_parasitics -placement
report_scene_slack "clock tree" $report_dir/3_cts_slack.rpt
write_endpoint_slack cts
report_limit_violations "clock tree"
report_vt_mix "clock tree"
report_clock_skew > $report_dir/3_cts_skew.rpt
report_clock_skew -hold >> $report_dir/3_cts_skew.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/3_cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/3_cts_hold_paths.rpt
report_design_area

# OUTPUT
write_db $pnr_dir/3_cts.odb
write_def $pnr_dir/3_cts.def
