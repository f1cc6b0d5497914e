foreach variable {LAYOUT NETLIST_OUT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts "Error: write_netlist: $variable is not set"
        exit 1
    }
}
read_db $::env(LAYOUT)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
