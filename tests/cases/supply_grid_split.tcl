# An M7 bar of VDD in the middle of the keep-out, which holds no rails or via stacks.
set keepout [[lindex [$block getBlockages] 0] getBBox]
set x [expr {([$keepout xMin] + [$keepout xMax]) / 2}]
set y [expr {([$keepout yMin] + [$keepout yMax]) / 2}]
set wire [lindex [[$block findNet VDD] getSWires] 0]
odb::dbSBox_create $wire [$tech findLayer M7] $x $y [expr {$x + 4000}] [expr {$y + 200}] STRIPE
