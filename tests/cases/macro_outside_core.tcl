# Whole rows up, until the top edge is one row past the core.
set macro [$block findInst {g_port\[0\].u_queue.u_sram.u_macro}]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows [expr {([$core yMax] - [[$macro getBBox] yMax]) / $row_height + 1}]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation $x [expr {$y + $rows * $row_height}]
$macro setPlacementStatus FIRM
