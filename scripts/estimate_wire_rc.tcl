set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow_dir/settings.tcl
source $setup_file
source $flow_dir/guards.tcl
set_thread_count $threads

# INPUTS
foreach variable {RC_FILES ESTIMATE_FOLDER} {
    if {[env_or_default $variable ""] eq ""} {
        puts "Error: estimate_wire_rc: $variable is not set"
        exit 1
    }
}
set layout [env_or_default LAYOUT $pnr_dir/4_groute.odb]
set estimate [env_or_default ESTIMATE global_routing]
if {$estimate ni {global_routing placement}} {
    puts "Error: estimate_wire_rc: ESTIMATE must be global_routing or placement, not $estimate"
    exit 1
}
file mkdir $::env(ESTIMATE_FOLDER)

# DESIGN
# One corner and one mode, so that each estimate is written to one file.
foreach liberty [concat $slow_liberty [list $sram_liberty]] {
    read_liberty $liberty
}
read_db $layout
set ::clock_tree_built 1
read_constraints $sdc_file
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_route_layers

# ESTIMATES
foreach table $::env(RC_FILES) {
    source $table
    set spef [file join $::env(ESTIMATE_FOLDER) [file rootname [file tail $table]].spef]
    estimate_parasitics -$estimate -spef_file $spef
    if {![file exists $spef]} {
        puts "Error: estimate_wire_rc: no estimate written to $spef"
        exit 1
    }
    puts "estimate_wire_rc: $table, $estimate estimate in $spef"
}
