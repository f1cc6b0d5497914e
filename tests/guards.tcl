set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl
source $setup_file
source $flow_dir/guards.tcl
set_thread_count $threads

# DESIGN
foreach liberty [concat $slow_liberty [list $sram_liberty]] {
    read_liberty $liberty
}
read_db [env_or_default LAYOUT $pnr_dir/2_place.odb]
read_constraints $sdc_file
source $rc_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# FAULT
set fault [env_or_default FAULT ""]
if {$fault ne ""} {
    puts "fault: $fault"
    source $fault
}

# GUARDS
check_macros
check_supplies VDD VSS
check_endpoints
set_mode shift
read_constraints $shift_sdc_file
check_endpoints
puts "guards: passed"
