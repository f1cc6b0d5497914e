set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $setup_file
source $flow_dir/guards.tcl
source $flow_dir/timing.tcl
set_thread_count $threads
file mkdir $report_dir

set route_step [env_or_default ROUTE_STEP global]
if {$route_step ni {global detailed}} {
    error "ROUTE_STEP must be global or detailed, not $route_step"
}

# DESIGN
read_corner_libraries
read_db $pnr_dir/[dict get {global 3_cts.odb detailed 4_groute.odb} $route_step]
define_timing_scenes
set ::clock_tree_built 1
read_mode_constraints
source $rc_file
set_dont_use [concat $dont_use $hold_buffers]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_route_layers

if {$route_step eq "global"} {
    # GLOBAL ROUTE
    foreach {layer share} $route_layer_adjustments {
        set_global_routing_layer_adjustment $layer $share
    }
    global_route -congestion_report_file $report_dir/4_groute_congestion.rpt -verbose
    read_mode_constraints_on {estimate_parasitics -global_routing}
    report_scene_slack "global route, before repair" $report_dir/4_groute_slack_routed.rpt
    report_limit_violations "global route, before repair"

    # SCAN ENABLE REPAIR
    lift_scan_enable_case
    report_limit_violations "global route, scan_en free"
    global_route -start_incremental
    repair_design
    global_route -end_incremental
    read_mode_constraints_on {estimate_parasitics -global_routing}

    # REPAIR
    global_route -start_incremental
    repair_design
    grade_step groute_before_repair
    repair_timing -setup -setup_margin $setup_margin
    grade_step groute_before_hold
    unset_dont_use $hold_buffers
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $hold_buffers
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/4_groute_congestion_repaired.rpt
    check_placement
    check_scan_enable_tree

    # REPORTS
    estimate_parasitics -global_routing
    report_scene_slack "global route" $report_dir/4_groute_slack.rpt
    write_endpoint_slack groute
    report_limit_violations "global route"
    report_vt_mix "global route"
    report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $report_dir/4_groute_paths.rpt
    report_design_area

    # ENTRY TO DETAILED ROUTING
    # The detailed route repairs no timing, so a global route that misses by
    # more than the entry slack goes back to the clock tree or placement.
    set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
    if {$setup_slack < $route_entry_setup_slack || $hold_slack < $route_entry_hold_slack} {
        error [format "global route: setup slack %.1f ps and hold slack %.1f ps, below %.1f and %.1f" \
            $setup_slack $hold_slack $route_entry_setup_slack $route_entry_hold_slack]
    }

    # OUTPUT
    write_db $pnr_dir/4_groute.odb
    write_def $pnr_dir/4_groute.def
}

if {$route_step eq "detailed"} {
    # SRAM PIN ACCESS
    # The west SRAM column's M4 pins end exactly on an M5 track. The router
    # dropped its via there and padded the M4 inward onto the macro's supply
    # bars, which left 730 markers along that column. M5 is therefore closed
    # over a strip just inside the pin edge of every SRAM while routing, so
    # that the pins are reached from outside the macro.
    set block [ord::get_db_block]
    set strip_layer [[ord::get_db_tech] findLayer $sram_access_strip_layer]
    lassign [lmap value $sram_access_strip {ord::microns_to_dbu $value}] near far
    set access_strips {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set pin_box ""
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL"} {
                set pin_box [$iterm getBBox]
                break
            }
        }
        if {[$pin_box xMin] == [$box xMin]} {
            set strip [list [expr {[$box xMin] + $near}] [expr {[$box xMin] + $far}]]
        } else {
            set strip [list [expr {[$box xMax] - $far}] [expr {[$box xMax] - $near}]]
        }
        lappend access_strips [odb::dbObstruction_create $block $strip_layer \
            [lindex $strip 0] [$box yMin] [lindex $strip 1] [$box yMax]]
    }

    # DETAILED ROUTE
    # Pins are reached on M1, and wires keep to the signal layers. A route
    # that has not converged by the time limit stops with its violations.
    detailed_route -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer \
        -output_drc $report_dir/5_route_drc.rpt -droute_time_limit $route_time_limit -verbose 1
    set violations [signal_marker_count $report_dir/5_route_drc.rpt]
    if {$violations} {
        error "detailed route: $violations violations left, listed in 5_route_drc.rpt"
    }
    puts "detailed route: no violations"
    foreach strip $access_strips {
        odb::dbObstruction_destroy $strip
    }

    # OUTPUT
    # Extraction drops the router's patches, so the layout is written first.
    write_db $pnr_dir/5_route.odb
    write_def $pnr_dir/5_route.def

    # REPORTS
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $pnr_dir/5_route.spef
    read_mode_constraints_on {read_scene_parasitics $pnr_dir/5_route.spef}
    report_scene_slack "detailed route" $report_dir/5_route_slack.rpt
    report_limit_violations "detailed route"
    report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $report_dir/5_route_paths.rpt
    report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $report_dir/5_route_hold_paths.rpt
}
