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
# leave their net for the build. Each SRAM then gets a root buffer of its own,
# beside its clock pins, on the net above the leaf of the nearest register
# that shared that net. The two pins load about 50 fF. Hung on that leaf,
# they slowed a BUFx4 leaf by 50 ps, and behind a BUFx4 of their own they
# saw 94 ps of slew at the typical corner, where sign-off allows 60.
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
    set loads {}
    foreach pin $pins {
        [lindex $pin 0] connect $parent_net
        lappend loads [get_pins [$inst getName]/[[[lindex $pin 0] getMTerm] getName]]
    }
    set box [$inst getBBox]
    set offset [ord::microns_to_dbu [expr {$sram_halo + 1.0}]]
    if {$x < ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {[$box xMin] - $offset}]
    } else {
        set x [expr {[$box xMax] + $offset}]
    }
    insert_buffer -buffer_cell $clock_root_buffer -load_pins $loads \
        -buffer_name sram_clock_${index}_buffer -net_name sram_clock_$index \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    puts "SRAM clock pins: [$inst getName] on its own buffer below [$parent_net getName]"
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
report_cts -out_file $report_dir/3_cts_tree.rpt

# PORT BUDGETS
# The port delays count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement
report_scene_slack "clock tree, before repair" $report_dir/3_cts_slack_built.rpt

# REPAIR
# Setup repair keeps the hold buffers barred. They are freed for hold repair
# alone, which then works on all four scenes.
repair_timing -setup -setup_margin $setup_margin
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
