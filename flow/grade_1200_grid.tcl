# POWER GRID
# The VSS bumps nearest the west edge stand at x = 50 um, while VDD has a
# bump column over the SRAMs. West of the VSS bumps VSS therefore takes a
# larger share of M8 from VDD: each VSS rail or bar strap is widened and
# each VDD one narrowed by the same amount about its centre line, so the
# 40 nm gap between them stays. The via arrays to M9 follow the new widths.
set m8_share_east 57.78               ;# um, between the third VSS bump strap and the next VDD strap
set m8_share_step 0.1                 ;# um by which a widened VSS strap stops short of that line
set m8_rail_strap_widths {VSS 0.32 VDD 0.14}     ;# rails stand 0.27 apart
set m8_bar_strap_widths {VSS 0.424 VDD 0.264}   ;# SRAM bars stand 0.384 apart

proc m8_boxes {shape} {
    set boxes {}
    if {[$shape isVia]} {
        set via [$shape getBlockVia]
        if {$via eq "NULL"} {
            set via [$shape getTechVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
            if {[[$box getTechLayer] getName] eq "M8"} {
                lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
        }
    } elseif {[[$shape getTechLayer] getName] eq "M8"} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    return $boxes
}

proc share_m8_with_ground {} {
    global m8_share_east m8_share_step m8_rail_strap_width m8_bar_strap_width \
        m8_rail_strap_widths m8_bar_strap_widths m8_spacing m8_short_edge_spacing
    set block [ord::get_db_block]
    set m8 [[ord::get_db_tech] findLayer M8]
    set east [ord::microns_to_dbu $m8_share_east]
    set step [ord::microns_to_dbu $m8_share_step]
    set spacing [ord::microns_to_dbu $m8_spacing]
    set short_edge [ord::microns_to_dbu 0.12]
    set short_edge_spacing [ord::microns_to_dbu $m8_short_edge_spacing]
    set shortest [ord::microns_to_dbu 0.3]
    set new_widths [dict create \
        [ord::microns_to_dbu $m8_rail_strap_width] [dict map {name width} $m8_rail_strap_widths {ord::microns_to_dbu $width}] \
        [ord::microns_to_dbu $m8_bar_strap_width] [dict map {name width} $m8_bar_strap_widths {ord::microns_to_dbu $width}]]

    # Straps west of the line, and the via arrays on them
    set straps {}
    set arrays {}
    foreach name {VDD VSS} {
        foreach wire [[$block findNet $name] getSWires] {
            foreach shape [$wire getWires] {
                if {[$shape isVia]} {
                    set via [$shape getBlockVia]
                    if {$via ne "NULL" && [regexp {^m8_m9_\d+_\d+$} [$via getName]]} {
                        lassign [$shape getViaXY] x y
                        dict lappend arrays $name,$y [list $shape $x]
                    }
                } elseif {[[$shape getTechLayer] getName] eq "M8" && [$shape getWireShapeType] eq "STRIPE" \
                        && [dict exists $new_widths [$shape getDY]] && [$shape xMin] + $shortest < $east} {
                    lappend straps [list $name $wire $shape]
                }
            }
        }
    }

    # VDD straps are narrowed up to the line.
    set narrowed 0
    set shapes_to_widen {}
    foreach strap $straps {
        lassign $strap name wire shape
        set x1 [$shape xMin]
        set x2 [$shape xMax]
        set y1 [$shape yMin]
        set y2 [$shape yMax]
        set height [expr {$y2 - $y1}]
        set y [expr {($y1 + $y2) / 2}]
        set half [expr {[dict get $new_widths $height $name] / 2}]
        if {$name eq "VSS"} {
            lappend shapes_to_widen [list $wire $x1 $x2 $y $height $half]
            continue
        }
        odb::dbSBox_destroy $shape
        odb::dbSBox_create $wire $m8 $x1 [expr {$y - $half}] $x2 [expr {$y + $half}] STRIPE
        if {$x2 > $east + $shortest} {
            odb::dbSBox_create $wire $m8 $east $y1 $x2 $y2 STRIPE
        }
        if {[dict exists $arrays VDD,$y]} {
            foreach array [dict get $arrays VDD,$y] {
                lassign $array via_shape via_x
                if {[info exists redrawn($via_shape)]} {
                    continue
                }
                lassign [lindex [m8_boxes $via_shape] 0] via_x1 via_y1 via_x2 via_y2
                if {$via_y2 - $via_y1 != $height || $via_x1 < $x1 || $via_x2 > $x2 || ($x2 > $east + $shortest && $via_x2 > $east)} {
                    continue
                }
                odb::dbSBox_destroy $via_shape
                odb::dbSBox_create $wire [crossing_via [expr {$via_x2 - $via_x1}] [expr {2 * $half}]] $via_x $y STRIPE
                set redrawn($via_shape) 1
            }
        }
        incr narrowed
    }

    # Shapes on M8, now that the VDD straps are narrowed
    set bin [ord::microns_to_dbu 1.0]
    set others {}
    foreach name {VDD VSS} {
        foreach wire [[$block findNet $name] getSWires] {
            foreach shape [$wire getWires] {
                foreach box [m8_boxes $shape] {
                    lassign $box x1 y1 x2 y2
                    for {set index [expr {$y1 / $bin}]} {$index <= $y2 / $bin} {incr index} {
                        dict lappend others $index [list $name {*}$box]
                    }
                }
            }
        }
    }

    # VSS straps are widened west of the line, less a step. A widened strap
    # is cut around any VDD shape that it would come too close to, and around
    # any VSS shape that it would leave a gap under the spacing with. It
    # stops 80 nm short of such a shape, since the step at its end is a short
    # edge.
    set widened 0
    set arrays_redrawn 0
    foreach strap $shapes_to_widen {
        lassign $strap wire x1 x2 y height half
        set low [expr {$y - $half}]
        set high [expr {$y + $half}]
        set to [expr {$x2 > $east + $shortest ? min($x2, $east - $step) : $x2}]
        set cuts {}
        for {set index [expr {($low - $short_edge_spacing) / $bin}]} {$index <= ($high + $short_edge_spacing) / $bin} {incr index} {
            if {![dict exists $others $index]} {
                continue
            }
            foreach box [dict get $others $index] {
                lassign $box net other_x1 other_y1 other_x2 other_y2
                set gap [expr {min($other_x2 - $other_x1, $other_y2 - $other_y1) < $short_edge ? $short_edge_spacing : $spacing}]
                if {$other_y2 + $gap <= $low || $other_y1 - $gap >= $high || $other_x2 + $gap <= $x1 || $other_x1 - $gap >= $to} {
                    continue
                }
                if {$net eq "VSS" && $other_y2 >= $low && $other_y1 <= $high && $other_x2 >= $x1 && $other_x1 <= $to} {
                    continue
                }
                lappend cuts [list [expr {$other_x1 - $short_edge_spacing}] [expr {$other_x2 + $short_edge_spacing}]]
            }
        }
        set segments {}
        set from $x1
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut cut_from cut_to
            if {$cut_from > $from} {
                lappend segments [list $from [expr {min($cut_from, $to)}]]
            }
            set from [expr {max($from, $cut_to)}]
        }
        if {$to > $from} {
            lappend segments [list $from $to]
        }
        foreach segment $segments {
            lassign $segment from to
            if {$to - $from < $shortest} {
                continue
            }
            odb::dbSBox_create $wire $m8 $from $low $to $high STRIPE
            incr widened
            if {![dict exists $arrays VSS,$y]} {
                continue
            }
            foreach array [dict get $arrays VSS,$y] {
                lassign $array via_shape via_x
                if {[info exists redrawn($via_shape)]} {
                    continue
                }
                lassign [lindex [m8_boxes $via_shape] 0] via_x1 via_y1 via_x2 via_y2
                if {$via_y2 - $via_y1 != $height || $via_x1 < $from || $via_x2 > $to} {
                    continue
                }
                odb::dbSBox_destroy $via_shape
                odb::dbSBox_create $wire [crossing_via [expr {$via_x2 - $via_x1}] [expr {2 * $half}]] $via_x $y STRIPE
                set redrawn($via_shape) 1
                incr arrays_redrawn
            }
        }
    }
    utl::report "M8 share: $narrowed VDD straps narrowed, $widened VSS strap segments widened with $arrays_redrawn via arrays, west of x = $m8_share_east um"
}
