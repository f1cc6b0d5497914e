# The kit's grid is one database unit, which no location can miss, so the
# grid is made 5 nm and the macro moved west by 1 nm.
$tech setManufacturingGrid 5
set macro [$block findInst {g_port\[4\].u_queue.u_sram.u_macro}]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x - 1}] $y
$macro setPlacementStatus FIRM
