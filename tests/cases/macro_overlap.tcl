# The lower macro of the west column moves up by whole rows to cover half of the one above.
set upper [$block findInst {g_port\[0\].u_queue.u_sram.u_macro}]
set macro [$block findInst {g_port\[2\].u_queue.u_sram.u_macro}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set half [expr {[[$upper getMaster] getHeight] / 2 / $row_height * $row_height}]
lassign [$upper getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation $x [expr {$y - $half}]
$macro setPlacementStatus FIRM
