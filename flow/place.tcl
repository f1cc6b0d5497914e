set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $setup_file
source $flow_dir/guards.tcl
source $flow_dir/timing.tcl
set_thread_count $threads
file mkdir $report_dir

# DESIGN
foreach liberty [concat $slow_liberty [list $sram_liberty]] {
    read_liberty $liberty
}
read_db $pnr_dir/1_floorplan.odb
read_constraints $sdc_file
source $rc_file
set_dont_use [concat $dont_use $hold_buffers]
set_routing_layers -signal $min_route_layer-$max_route_layer

# PINS
source $flow_dir/pins.tcl
place_drop_in_pins

# GLOBAL PLACEMENT
grade_step place_start
global_placement -timing_driven -density $place_density

# SCAN CHAINS
source $flow_dir/scan_stitch.tcl

# REPAIR
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
repair_design
grade_step place_repaired

# DETAILED PLACEMENT
detailed_placement
improve_placement -random_seed $place_seed
check_placement
global_connect
check_supplies VDD VSS
check_endpoints

# REPORTS
estimate_parasitics -placement
report_wns > $report_dir/2_place_slack.rpt
report_tns >> $report_dir/2_place_slack.rpt
report_worst_slack -max >> $report_dir/2_place_slack.rpt
report_worst_slack -min >> $report_dir/2_place_slack.rpt
report_design_area
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/2_place_paths.rpt

set loop_registers {}
foreach register [all_registers -cells] {
    if {[regexp $allocator_loop_cells [get_full_name $register]]} {
        lappend loop_registers $register
    }
}
report_checks -path_delay max -from $loop_registers -to $loop_registers -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $report_dir/2_place_allocator_loop.rpt
write_endpoint_slack place

# SHIFT MODE
# A new mode drops the functional constraints, so the shift constraints are
# checked last, once the reports above are written.
set_mode shift
read_constraints $shift_sdc_file
check_endpoints

# OUTPUT
write_db $pnr_dir/2_place.odb
write_def $pnr_dir/2_place.def
