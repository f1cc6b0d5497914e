# Up by 0.1 um, which is no whole number of rows and stays clear of the halos.
set macro [$block findInst {g_port\[4\].u_queue.u_sram.u_macro}]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation $x [expr {$y + 100}]
$macro setPlacementStatus FIRM
