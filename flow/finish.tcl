set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $setup_file
source $flow_dir/guards.tcl
source $flow_dir/timing.tcl
set_thread_count $threads
file mkdir $report_dir

# DESIGN
read_corner_libraries
read_db $pnr_dir/5_route.odb
define_timing_scenes
set ::clock_tree_built 1
read_mode_constraints
source $rc_file

# FILL
# Fill must match the threshold flavour beside it (DPL-0050), so the set-up's
# LVT fill cells are taken in every flavour.
filler_placement [lmap cell $fill_cells {regsub {_L$} $cell _*}]
global_connect

# CHECKS
check_placement
check_supplies VDD VSS
check_scan_enable_tree
set antenna_violations [check_antennas -report_file $report_dir/6_final_antenna.rpt]
drt::check_drc -output_file $report_dir/6_final_drc.rpt
set markers [signal_marker_count $report_dir/6_final_drc.rpt]
puts "final checks: $markers design rule markers on signal nets, $antenna_violations antenna violations"
if {$markers || $antenna_violations} {
    error "final checks: $markers design rule markers on signal nets and $antenna_violations antenna violations"
}

# OUTPUT
write_db $pnr_dir/6_final.odb
write_def $pnr_dir/6_final.def
write_verilog $pnr_dir/6_final.v

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/6_final.spef
read_mode_constraints_on {read_scene_parasitics $pnr_dir/6_final.spef}
report_scene_slack "final" $report_dir/6_final_slack.rpt
report_limit_violations "final"
report_vt_mix "final"
report_clock_skew > $report_dir/6_final_skew.rpt
report_clock_skew -hold >> $report_dir/6_final_skew.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/6_final_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/6_final_hold_paths.rpt
report_design_area

# The scan enable network last, with the case lifted, as sign-off sees it.
lift_scan_enable_case
report_limit_violations "final, scan_en free"
