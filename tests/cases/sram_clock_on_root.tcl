set flow_dir [file normalize [file join [file dirname [info script]] .. .. flow]]
source $flow_dir/settings.tcl
source $setup_file

# Port 0's SRAM is clocked from the clock port itself, ahead of the tree.
read_db [env_or_default LAYOUT $pnr_dir/6_final.odb]
set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]
set moved 0
foreach iterm [[$block findInst {g_port[0].u_queue.u_sram.u_macro}] getITerms] {
    if {[$iterm getSigType] eq "CLOCK"} {
        $iterm disconnect
        $iterm connect $root
        incr moved
    }
}
if {$moved != 2} {
    error "sram clock on root: $moved clock pins moved, 2 expected"
}
write_db $::env(LAYOUT_OUT)
