proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set build [setting BUILD build]
set netlist [setting NETLIST $build/synth/fibrolite_xbar.v]
set sdc [setting SDC constraints/func.sdc]
set out [file dirname $netlist]
source [setting SETUP $build/setup/technology.tcl]

set_thread_count [expr {min([setting THREADS 8], 8)}]

# LIBRARIES
# The standard cells come first because the first library sets the units (ps, fF).
read_liberty {*}$slow_liberty
read_liberty $sram_liberty
set_dont_use [concat $dont_use $hold_buffers]
read_lef $tech_lef {*}$cell_lefs $sram_lef
flow_source $rc_file
set_tie_cells -high $tie_high_cell -low $tie_low_cell

# DESIGN
# The design is built flat. Kept modules would build the eight queues once for
# all places, with a guessed share of the period at the borders that the
# allocator loop crosses (122 ps late against 5 ps early by the estimate).
read_rtl -top fibrolite_xbar [lsort [glob rtl/*.v]]

# Registers keep their names, polarity and constant or twin copies, so that
# the sign-off RTL check and the equivalence checker pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers, so the depth
# of the tree must not be charged to them. A latency of zero takes it out.
set_clock_latency 0 [all_clocks]

# The RTL places every clock gate on purpose, including any that is always enabled.
set_dont_touch [get_cells -hierarchical *u_icg]

# SYNTHESIS
file delete -force $out/stages
synthesize -effort high -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types > $out/design_rules.txt
report_cell_usage -flat > $out/cells.txt

# OUTPUTS
write_netlist $netlist
write_register_record $out/registers.tsv
write_reference -findings $out/reference.findings $out/reference.v
