set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/eco_settings.tcl
source $setup_file
source $flow_dir/guards.tcl
source $flow_dir/timing.tcl
set_thread_count $threads

set start_layout [env_or_default ECO_START $build_dir/eco/pnr/6_final.odb]
set metal_dir [env_or_default ECO_DIR $build_dir/eco/metal]
set metal_reports $metal_dir/reports
set revision [env_or_default ECO_REVISION 0x0102]
file mkdir $metal_reports

# DESIGN
read_corner_libraries
read_db $start_layout
define_timing_scenes
set ::clock_tree_built 1
read_mode_constraints
source $rc_file
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_route_layers
foreach {layer share} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
set block [ord::get_db_block]

# REWIRING
# Each revision bit's mux input moves to the other cell of its tie pair
# where the bit changes. No cell is added, removed or moved.
lassign $tie_high_cell tie_high_master tie_high_pin
lassign $tie_low_cell tie_low_master tie_low_pin
global_route -start_incremental
set rewired {}
for {set bit 0} {$bit < 16} {incr bit} {
    set net [$block findNet eco_revision_bit_$bit]
    set high [$block findInst eco_revision_tie_high_$bit]
    set low [$block findInst eco_revision_tie_low_$bit]
    if {$net eq "NULL" || $high eq "NULL" || $low eq "NULL"} {
        error "eco metal: the tie pair or net of revision bit $bit is missing"
    }
    set high_term [$high findITerm $tie_high_pin]
    set low_term [$low findITerm $tie_low_pin]
    if {[$high_term getNet] eq $net} {
        set old 1
    } elseif {[$low_term getNet] eq $net} {
        set old 0
    } else {
        error "eco metal: revision bit $bit is on neither tie"
    }
    set new [expr {($revision >> $bit) & 1}]
    if {$new == $old} {
        continue
    }
    # The pair is do-not-touch, which bars rewiring too, so the mark is lifted
    # for the change alone.
    $high setDoNotTouch 0
    $low setDoNotTouch 0
    if {$new} {
        $low_term disconnect
        $high_term connect $net
    } else {
        $high_term disconnect
        $low_term connect $net
    }
    $high setDoNotTouch 1
    $low setDoNotTouch 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend rewired $bit
}
if {![llength $rewired]} {
    error [format "eco metal: the layout already reads 0x%04x" $revision]
}
puts [format "eco metal: revision 0x%04x, bits %s rewired" $revision [join $rewired {, }]]
global_route -end_incremental -congestion_report_file $metal_reports/metal_congestion.rpt

# DETAILED ROUTE
detailed_route -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer \
    -output_drc $metal_reports/metal_drc.rpt -droute_time_limit $route_time_limit -verbose 1
set violations [signal_marker_count $metal_reports/metal_drc.rpt]
set antennas [check_antennas -report_file $metal_reports/metal_antenna.rpt]
if {$violations || $antennas} {
    error "eco metal: $violations routing violations and $antennas antenna violations"
}

# CHECKS
check_placement
check_supplies VDD VSS
drt::check_drc -output_file $metal_reports/6_final_drc.rpt
set markers [signal_marker_count $metal_reports/6_final_drc.rpt]
if {$markers} {
    error "eco metal: $markers design rule markers on signal nets"
}

# OUTPUT
write_db $metal_dir/6_final.odb
write_def $metal_dir/6_final.def
write_verilog $metal_dir/6_final.v

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $metal_dir/6_final.spef
read_mode_constraints_on [list read_scene_parasitics $metal_dir/6_final.spef]
report_scene_slack "eco metal" $metal_reports/6_final_slack.rpt
report_limit_violations "eco metal"
