# Into the middle of the keep-out at the same height.
set macro [$block findInst {g_port\[7\].u_queue.u_sram.u_macro}]
set keepout [[lindex [$block getBlockages] 0] getBBox]
set core [$block getCoreArea]
set width [[$macro getMaster] getWidth]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation [expr {([$keepout xMin] + [$core xMax] - $width) / 2}] $y
$macro setPlacementStatus FIRM
