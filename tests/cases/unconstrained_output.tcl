unset_output_delay -clock clk [get_ports egress0_valid]
