# CLOCKS
create_clock -name clk -period 909 [get_ports clk]
create_clock -name mgmt_clk -period 5000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk mgmt_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk mgmt_clk}]

# MODE
# Functional mode holds scan_en low, so every flip-flop loads D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so its delays and its setup check carry 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]

# PORT DRIVE AND LOAD
# Neighbours drive through a x4 buffer and load each output with about 25 um of wire and one gate input.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
# The flow times every corner in one session and names the scene whose own mean the ports
# count from, as a session with one corner does.
if {[info exists ::port_reference_scene]} {
    set core [scene_port_reference clk $::port_reference_scene]
    set management [scene_port_reference mgmt_clk $::port_reference_scene]
} else {
    set core [at_mean_arrival clk]
    set management [at_mean_arrival mgmt_clk]
}

# INGRESS
set ingress_inputs [get_ports {ingress?_valid ingress?_hp ingress?_request*}]
set ingress_credits [get_ports {ingress?_credit_hp ingress?_credit_be*}]
set_input_delay {*}$core -max 500 $ingress_inputs
set_input_delay {*}$core -min 0 $ingress_inputs
set_output_delay {*}$core -max 450 $ingress_credits
set_output_delay {*}$core -min 0 $ingress_credits

# EGRESS AND REPORTS
set egress_outputs [get_ports {egress?_valid egress?_flit*}]
set slice_inputs [get_ports {egress?_credit report?_valid report?_hit report?_partition*}]
set_output_delay {*}$core -max 360 $egress_outputs
set_output_delay {*}$core -min 0 $egress_outputs
set_input_delay {*}$core -max 410 $slice_inputs
set_input_delay {*}$core -min 0 $slice_inputs

# MANAGEMENT PORT
set management_inputs [get_ports {mgmt_req_valid mgmt_req_addr* mgmt_rsp_ready}]
set management_outputs [get_ports {mgmt_req_ready mgmt_rsp_valid mgmt_rsp_data*}]
set_input_delay {*}$management -max 2500 $management_inputs
set_input_delay {*}$management -min 0 $management_inputs
set_output_delay {*}$management -max 2500 $management_outputs
set_output_delay {*}$management -min 0 $management_outputs

# SCAN PORTS
# Chain 15 holds the management domain and shifts on mgmt_clk. The scan ports
# are timed at half a period here too, since the chain ends stay wired in this mode.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 450 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 450 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$management -max 2500 [get_ports {scan_in[15]}]
set_input_delay {*}$management -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$management -max 2500 [get_ports {scan_out[15]}]
set_output_delay {*}$management -min 0 [get_ports {scan_out[15]}]

# RESETS
# The raw resets get an input delay only so that their synchronizers' first stages count as constrained.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$management 0 [get_ports mgmt_rst_n]
# rst_n is asynchronous and feeds only the first stage of u_core_reset. It is bounded to one core period and has no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
# rst_n is asynchronous, so a hold check against clk has no meaning.
set_false_path -hold -from [get_ports rst_n]
# mgmt_rst_n is asynchronous and feeds only the first stage of u_mgmt_reset. It gets the same bound as rst_n.
set_max_delay 909 -ignore_clock_latency -from [get_ports mgmt_rst_n]
# mgmt_rst_n is asynchronous, so a hold check against mgmt_clk has no meaning.
set_false_path -hold -from [get_ports mgmt_rst_n]

# CROSSINGS
# clk and mgmt_clk are asynchronous. Core-to-management paths end on two-flop synchronizers or on
# response data held stable by the handshake, so they are bounded to one core period.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mgmt_clk]
# Core-to-management paths cross asynchronous clocks, where hold has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks mgmt_clk]
# Management-to-core paths end on two-flop synchronizers or on the request address held by the
# handshake. They get the same bound of one core period.
set_max_delay 909 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks clk]
# Management-to-core paths cross asynchronous clocks, where hold has no meaning.
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks clk]
