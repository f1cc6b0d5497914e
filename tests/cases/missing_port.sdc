source constraints/func.sdc
set_input_delay -clock clk -max 500 [get_ports ingress8_valid]
