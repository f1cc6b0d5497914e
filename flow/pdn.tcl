# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Signals keep M1 to M7, so the grid is M8 and M9 alone. M9 straps run north
# to south over the whole core and reach the rails through single-cut via
# stacks. pdngen draws the M6 and M7 pads of these stacks as wide as the
# strap, so M7 is closed under every strap. The M8 straps are drawn after
# pdngen.
define_pdn_grid -name core_grid -voltage_domains CORE -pins {M9}
add_pdn_ring -grid core_grid -layers {M8 M9} \
    -widths $ring_width -spacings $ring_spacing -core_offsets $ring_offset
add_pdn_stripe -grid core_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M9 -width $m9_strap_width -pitch $m9_strap_pitch \
    -offset [expr {$m9_strap_pitch / 4.0}] -extend_to_core_ring
# The pattern's first strap (VSS) would stand too close to the ring and is
# left out, so a narrow VSS strap takes its place at the west edge.
add_pdn_stripe -grid core_grid -layer M9 -nets VSS -width $m9_edge_strap_width \
    -offset $m9_edge_strap_offset -pitch $m9_strap_pitch -number_of_straps 1 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M9} -max_rows 1 -max_columns 1
# The default via arrays between M8 and M9 break the kit's cut spacing.
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# SRAM GRID
# The SRAM supply pins are horizontal M4 bars. Every M9 strap over a macro
# drops a via stack onto each bar of its net. The cut pitch is set by V6 and
# V7. pdngen widens it on V8, whose cuts the M8 strap arrays below replace.
define_pdn_grid -name sram_grid -macro -cells $sram_master -voltage_domains CORE \
    -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_connect -grid sram_grid -layers {M4 M9} -max_rows 1 -max_columns $sram_via_columns \
    -cut_pitch $sram_cut_pitch

pdngen

# GRID SHAPES
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach name {VDD VSS} {
    set added_wire($name) [odb::dbSWire_create [$block findNet $name] ROUTED]
}

proc box_of {shape} {
    list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}

proc via_of {shape} {
    set via [$shape getBlockVia]
    if {$via eq "NULL"} {
        set via [$shape getTechVia]
    }
    return $via
}

set srams {}
set bars {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lassign [box_of [$inst getBBox]] left bottom right top
    lappend srams [list $inst $left $bottom $right $top]
    set orient [$inst getOrient]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach pin [[$iterm getMTerm] getMPins] {
            foreach shape [$pin getGeometry] {
                if {[[$shape getTechLayer] getName] ne "M4"} {
                    continue
                }
                set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                switch -- $orient {
                    R0 - MY { set y [expr {$bottom + $y}] }
                    MX - R180 { set y [expr {$top - $y}] }
                    default { utl::error PDN 9001 "[$inst getName] is turned ($orient), so its supply bars do not run east to west." }
                }
                lappend bars [list $inst [[$iterm getNet] getName] $y]
            }
        }
    }
}

set m9_straps {VDD {} VSS {}}
foreach name {VDD VSS} {
    foreach port [[$block findNet $name] getBTerms] {
        foreach pin [$port getBPins] {
            foreach shape [$pin getBoxes] {
                if {[[$shape getTechLayer] getName] eq "M9" && [$shape getDY] > [$shape getDX]} {
                    dict lappend m9_straps $name [box_of $shape]
                }
            }
        }
    }
}

# SRAM STACKS
# Stack parts below M9 over each macro, by macro and net
set stack_parts {}
foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
        foreach shape [$wire getWires] {
            lassign [box_of $shape] x1 y1 x2 y2
            set x [expr {($x1 + $x2) / 2}]
            set y [expr {($y1 + $y2) / 2}]
            set owner ""
            foreach sram $srams {
                lassign $sram inst left bottom right top
                if {$left < $x && $x < $right && $bottom < $y && $y < $top} {
                    set owner $inst
                }
            }
            if {$owner eq ""} {
                continue
            }
            if {[$shape isVia]} {
                set via [via_of $shape]
                if {[[$via getTopLayer] getName] ne "M9"} {
                    dict lappend stack_parts $owner,$name [list via $via {*}[$shape getViaXY]]
                }
            } elseif {[$shape getWireShapeType] eq "DRCFILL"} {
                dict lappend stack_parts $owner,$name [list fill [$shape getTechLayer] $x1 $y1 $x2 $y2]
            }
        }
    }
}

# The solver draws the current of each bar at the middle of its macro. Each
# bar therefore gets one more stack there, a copy of the widest one that
# pdngen built on the same macro and net. Stacks under a strap that only
# grazes the macro have fewer cuts.
proc cut_count {via} {
    set count 0
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} {
            incr count
        }
    }
    return $count
}

set stack_reach [ord::microns_to_dbu 0.6]
set stack_clearance [ord::microns_to_dbu 0.1]
set middle_stacks 0
dict for {key parts} $stack_parts {
    lassign [split $key ,] inst name
    set origin {}
    set most_cuts 0
    foreach part $parts {
        lassign $part kind via x y
        if {$kind eq "via" && [[$via getBottomLayer] getName] eq "M4" && [cut_count $via] > $most_cuts} {
            set origin [list $x $y]
            set most_cuts [cut_count $via]
        }
    }
    if {![llength $origin]} {
        continue
    }
    lassign $origin x0 y0
    set template {}
    set half_width 0
    foreach part $parts {
        if {[lindex $part 0] eq "via"} {
            lassign $part kind via x y
            if {$y == $y0 && abs($x - $x0) < $stack_reach} {
                lappend template [list via $via [expr {$x - $x0}]]
            }
        } else {
            lassign $part kind layer x1 y1 x2 y2
            if {abs(($y1 + $y2) / 2 - $y0) < $stack_clearance && abs(($x1 + $x2) / 2 - $x0) < $stack_reach} {
                lappend template [list fill $layer [expr {$x1 - $x0}] [expr {$y1 - $y0}] [expr {$x2 - $x0}] [expr {$y2 - $y0}]]
                set half_width [expr {max($half_width, $x0 - $x1, $x2 - $x0)}]
            }
        }
    }
    set middle [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
    set wire $added_wire($name)
    foreach bar $bars {
        lassign $bar bar_inst bar_name y
        if {$bar_inst ne $inst || $bar_name ne $name} {
            continue
        }
        set clear 1
        foreach part $parts {
            lassign $part kind via x other_y
            if {$kind eq "via" && $other_y == $y && abs($x - $middle) < 2 * $half_width + $stack_clearance} {
                set clear 0
            }
        }
        if {!$clear} {
            continue
        }
        foreach part $template {
            if {[lindex $part 0] eq "via"} {
                lassign $part kind via offset
                odb::dbSBox_create $wire $via [expr {$middle + $offset}] $y STRIPE
                dict lappend stack_parts $key [list via $via [expr {$middle + $offset}] $y]
            } else {
                lassign $part kind layer x1 y1 x2 y2
                set box [list [expr {$middle + $x1}] [expr {$y + $y1}] [expr {$middle + $x2}] [expr {$y + $y2}]]
                odb::dbSBox_create $wire $layer {*}$box DRCFILL
                dict lappend stack_parts $key [list fill $layer {*}$box]
            }
        }
        incr middle_stacks
    }
}

# The kit's via rule gives V5 a single cut, the weakest link of the stack.
# More cuts go beside it, as many as the stack's M5 and M6 pads hold, since
# the pads grow and shrink with the cut pitch and with the strap's overlap of
# the macro. M5 must enclose each cut by 11 nm above and below.
proc pad_span {parts layer_name x low high} {
    set left ""
    set right ""
    foreach part $parts {
        lassign $part kind
        set boxes {}
        if {$kind eq "fill"} {
            lassign $part kind layer x1 y1 x2 y2
            if {[$layer getName] eq $layer_name} {
                lappend boxes [list $x1 $y1 $x2 $y2]
            }
        } else {
            lassign $part kind via via_x via_y
            foreach box [$via getBoxes] {
                if {[[$box getTechLayer] getName] eq $layer_name} {
                    lappend boxes [list [expr {$via_x + [$box xMin]}] [expr {$via_y + [$box yMin]}] \
                        [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}]]
                }
            }
        }
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            if {$y1 <= $low && $high <= $y2 && $x1 <= $x && $x <= $x2} {
                set left [expr {$left eq "" ? $x1 : min($left, $x1)}]
                set right [expr {$right eq "" ? $x2 : max($right, $x2)}]
            }
        }
    }
    list $left $right
}

set v5_pitch [ord::microns_to_dbu $v5_cut_pitch]
set v5_enclosure [ord::microns_to_dbu 0.011]
set v5_cuts 0
dict for {key parts} $stack_parts {
    lassign [split $key ,] inst name
    set wire $added_wire($name)
    set rows {}
    foreach part $parts {
        if {[lindex $part 0] eq "via"} {
            dict lappend rows [lindex $part 3] $part
        } else {
            lassign $part kind layer x1 y1 x2 y2
            dict lappend rows [expr {($y1 + $y2) / 2}] $part
        }
    }
    foreach part $parts {
        lassign $part kind via x y
        if {$kind ne "via" || [[$via getBottomLayer] getName] ne "M5"} {
            continue
        }
        foreach box [$via getBoxes] {
            if {[[$box getTechLayer] getType] eq "CUT"} {
                lassign [box_of $box] cut_x1 cut_y1 cut_x2 cut_y2
            }
        }
        set row [dict get $rows $y]
        lassign [pad_span $row M5 $x [expr {$y + $cut_y1 - $v5_enclosure}] [expr {$y + $cut_y2 + $v5_enclosure}]] m5_left m5_right
        lassign [pad_span $row M6 $x [expr {$y + $cut_y1}] [expr {$y + $cut_y2}]] m6_left m6_right
        if {$m5_left eq "" || $m6_left eq ""} {
            continue
        }
        set left [expr {max($m5_left, $m6_left) - $x - $cut_x1}]
        set right [expr {min($m5_right, $m6_right) - $x - $cut_x2}]
        for {set step [expr {-(-$left / $v5_pitch)}]} {$step * $v5_pitch <= $right} {incr step} {
            if {$step != 0} {
                odb::dbSBox_create $wire $via [expr {$x + $step * $v5_pitch}] $y STRIPE
                incr v5_cuts
            }
        }
    }
}
utl::report "SRAM stacks: $middle_stacks added at the middle of the macros, $v5_cuts V5 cuts added"

# RAIL STACKS
# Where a rail ends under an M9 strap of its net, as at the SRAM halos, pdngen
# often leaves out its M2 to M9 stack and gives no warning. Such a rail gets a
# copy of the stack on the nearest rail of its net under the same strap, moved
# along the rail so that the rail end does not cut it.
proc part_boxes {part x y} {
    set boxes {}
    if {[lindex $part 0] eq "via"} {
        foreach box [[lindex $part 1] getBoxes] {
            lappend boxes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
    } else {
        lassign $part kind layer x1 y1 x2 y2
        lappend boxes [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
    return $boxes
}

proc half_width {parts} {
    set width 0
    foreach part $parts {
        foreach box [part_boxes $part 0 0] {
            lassign $box layer x1 y1 x2 y2
            set width [expr {max($width, -$x1, $x2)}]
        }
    }
    return $width
}

proc place_stack {name parts x y} {
    foreach part $parts {
        if {[lindex $part 0] eq "via"} {
            odb::dbSBox_create $::added_wire($name) [lindex $part 1] $x $y STRIPE
        } else {
            lassign $part kind layer x1 y1 x2 y2
            odb::dbSBox_create $::added_wire($name) $layer [expr {$x + $x1}] [expr {$y + $y1}] \
                [expr {$x + $x2}] [expr {$y + $y2}] DRCFILL
        }
    }
    dict lappend ::rail_stacks $name,$y $x
    dict set ::copies $name,$x,$y $parts
}

set rail_stacks {}
set copies {}
set rail_segments {}
set fills {}
set stack_vias {}
foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
        foreach shape [$wire getWires] {
            lassign [box_of $shape] x1 y1 x2 y2
            if {[$shape isVia]} {
                set via [via_of $shape]
                lassign [$shape getViaXY] x y
                if {[[$via getBottomLayer] getName] in {M2 M3 M4 M5 M6 M7 M8}} {
                    dict lappend stack_vias $name,$x,$y [list via $via]
                }
                if {[[$via getBottomLayer] getName] eq "M2"} {
                    dict lappend rail_stacks $name,$y $x
                }
            } elseif {[$shape getWireShapeType] eq "DRCFILL"} {
                set x [expr {($x1 + $x2) / 2}]
                set y [expr {($y1 + $y2) / 2}]
                dict lappend fills $name,$x,$y [list fill [$shape getTechLayer] \
                    [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]]
            } elseif {[[$shape getTechLayer] getName] eq "M2" && [$shape getWireShapeType] eq "FOLLOWPIN"} {
                lappend rail_segments [list $name $x1 $x2 [expr {($y1 + $y2) / 2}]]
            }
        }
    }
}

proc stack_at {name x y} {
    if {[dict exists $::copies $name,$x,$y]} {
        return [dict get $::copies $name,$x,$y]
    }
    set parts {}
    foreach source [list $::stack_vias $::fills] {
        if {[dict exists $source $name,$x,$y]} {
            lappend parts {*}[dict get $source $name,$x,$y]
        }
    }
    return $parts
}

proc stacks_on {name y} {
    if {[dict exists $::rail_stacks $name,$y]} {
        return [dict get $::rail_stacks $name,$y]
    }
    return {}
}

set rail_pitch [ord::microns_to_dbu 0.27]
set strap_stacks 0
set strap_stacks_skipped 0
foreach segment $rail_segments {
    lassign $segment name x1 x2 y
    foreach strap [dict get $m9_straps $name] {
        lassign $strap strap_x1 strap_y1 strap_x2 strap_y2
        if {$x2 <= $strap_x1 || $x1 >= $strap_x2 || $y < $strap_y1 || $y > $strap_y2} {
            continue
        }
        set found 0
        foreach x [stacks_on $name $y] {
            if {$strap_x1 <= $x && $x <= $strap_x2 && $x1 <= $x && $x <= $x2} {
                set found 1
            }
        }
        if {$found} {
            continue
        }

        # Nearest rail of the net with a stack under this strap
        set template {}
        for {set step 1} {$step <= 1000 && ![llength $template]} {incr step} {
            foreach other [list [expr {$y - $step * $rail_pitch}] [expr {$y + $step * $rail_pitch}]] {
                foreach x [stacks_on $name $other] {
                    if {$strap_x1 <= $x && $x <= $strap_x2 && ![llength $template]} {
                        set template [list $x [stack_at $name $x $other]]
                    }
                }
            }
        }
        if {![llength $template]} {
            incr strap_stacks_skipped
            continue
        }
        lassign $template x parts
        if {![llength $parts]} {
            incr strap_stacks_skipped
            continue
        }
        set reach [half_width $parts]
        set low [expr {max($x1, $strap_x1) + $reach}]
        set high [expr {min($x2, $strap_x2) - $reach}]
        if {$low > $high} {
            incr strap_stacks_skipped
            continue
        }
        place_stack $name $parts [expr {min(max($x, $low), $high)}] $y
        incr strap_stacks
    }
}

# Rails that end at a SRAM halo are fed from one side only, and the SRAM
# clock buffers sit at these ends. Extra M2 to M8 stacks near the end take
# the current of the rail onto its M8 strap (drawn below) sooner. They carry
# no V8, since most of them stand off the M9 straps of their net.
set end_step [ord::microns_to_dbu $rail_end_stack_step]
set halo_dbu [ord::microns_to_dbu $sram_halo]
set end_tolerance [ord::microns_to_dbu 0.2]
set end_reach [ord::microns_to_dbu $rail_end_stack_reach]
set halo_edges {}
foreach sram $srams {
    lassign $sram inst left bottom right top
    lappend halo_edges [list [expr {$left - $halo_dbu}] -1 [expr {$bottom - $halo_dbu}] [expr {$top + $halo_dbu}]]
    lappend halo_edges [list [expr {$right + $halo_dbu}] 1 [expr {$bottom - $halo_dbu}] [expr {$top + $halo_dbu}]]
}

set end_stacks 0
foreach segment $rail_segments {
    lassign $segment name x1 x2 y
    foreach edge $halo_edges {
        lassign $edge edge_x side low high
        if {$y <= $low || $y >= $high} {
            continue
        }
        if {$side < 0 && abs($x2 - $edge_x) <= $end_tolerance} {
            set end $x2
            set inward -1
        } elseif {$side > 0 && abs($x1 - $edge_x) <= $end_tolerance} {
            set end $x1
            set inward 1
        } else {
            continue
        }
        set nearest {}
        foreach x [stacks_on $name $y] {
            if {$nearest eq "" || abs($x - $end) < abs($nearest - $end)} {
                set nearest $x
            }
        }
        if {$nearest eq ""} {
            continue
        }
        set parts {}
        foreach part [stack_at $name $nearest $y] {
            if {[lindex $part 0] eq "fill" || [[[lindex $part 1] getTopLayer] getName] ne "M9"} {
                lappend parts $part
            }
        }
        if {![llength $parts]} {
            continue
        }
        set reach [half_width $parts]
        for {set offset $reach} {$offset <= $end_reach && $offset <= $x2 - $x1 - $reach} {incr offset $end_step} {
            set x [expr {$end + $inward * $offset}]
            set clear 1
            foreach other [stacks_on $name $y] {
                if {abs($other - $x) < $end_step / 2} {
                    set clear 0
                }
            }
            if {$clear} {
                place_stack $name $parts $x $y
                incr end_stacks
            }
        }
    }
}
utl::report "Rail stacks: $strap_stacks added under straps that pdngen left bare ($strap_stacks_skipped with no room), $end_stacks added at rail ends beside the SRAMs"

# M8 STRAPS
# pdngen stops (PDN-0179) with an M8 strap layer in this grid, because its
# rail stacks do not pass one. The straps are drawn here instead: one on
# every rail, and one on every SRAM supply bar. A strap covers the stack pads
# of its own rail or bar, is cut around every other M8 shape, and reaches the
# M9 straps of its net through via arrays, which replace the single cuts of
# pdngen there.
set m8 [$tech findLayer M8]
set bin [ord::microns_to_dbu 1.0]
set spacing [ord::microns_to_dbu $m8_spacing]
set short_edge [ord::microns_to_dbu 0.12]
set short_edge_spacing [ord::microns_to_dbu $m8_short_edge_spacing]
set cut_size [ord::microns_to_dbu 0.04]
set cut_pitch [ord::microns_to_dbu $m8_m9_cut_pitch]
set cut_enclosure [ord::microns_to_dbu 0.02]
set shortest_crossing [ord::microns_to_dbu 0.2]

# Shapes are kept in bins of 1 um in y, so a strap looks only at its neighbours.
proc add_to_bins {bins_name key y1 y2 item} {
    upvar #0 $bins_name bins
    for {set index [expr {$y1 / $::bin}]} {$index <= $y2 / $::bin} {incr index} {
        dict lappend bins $key,$index $item
    }
}

proc items_near {bins_name key low high} {
    upvar #0 $bins_name bins
    set found {}
    for {set index [expr {$low / $::bin}]} {$index <= $high / $::bin} {incr index} {
        if {[dict exists $bins $key,$index]} {
            lappend found {*}[dict get $bins $key,$index]
        }
    }
    lsort -unique $found
}

set rails {}
set m8_bins {}
set top_via_bins {}
foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
        foreach shape [$wire getWires] {
            lassign [box_of $shape] x1 y1 x2 y2
            if {[$shape isVia]} {
                set via [via_of $shape]
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [[$shape getTechLayer] getName]
                if {$layers eq "M1" && [$shape getWireShapeType] eq "FOLLOWPIN"} {
                    lappend rails [list $name $x1 $x2 [expr {($y1 + $y2) / 2}]]
                }
            }
            if {"M8" in $layers} {
                add_to_bins m8_bins $name $y1 $y2 [list $x1 $y1 $x2 $y2]
            }
            if {$layers eq {M8 M9}} {
                add_to_bins top_via_bins $name $y1 $y2 $shape
            }
        }
    }
}

proc crossing_via {width height} {
    global block tech cut_size cut_pitch cut_enclosure
    set name "m8_m9_${width}_${height}"
    set via [$block findVia $name]
    if {$via ne "NULL"} {
        return $via
    }
    set via [odb::dbVia_create $block $name]
    set left [expr {-$width / 2}]
    set bottom [expr {-$height / 2}]
    foreach layer {M8 M9} {
        odb::dbBox_create $via [$tech findLayer $layer] $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]
    }
    set columns [expr {($width - 2 * $cut_enclosure - $cut_size) / $cut_pitch + 1}]
    set rows [expr {($height - 2 * $cut_enclosure - $cut_size) / $cut_pitch + 1}]
    set first_x [expr {-(($columns - 1) * $cut_pitch + $cut_size) / 2}]
    set first_y [expr {-(($rows - 1) * $cut_pitch + $cut_size) / 2}]
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$first_x + $column * $cut_pitch}]
            set y [expr {$first_y + $row * $cut_pitch}]
            odb::dbBox_create $via [$tech findLayer V8] $x $y [expr {$x + $cut_size}] [expr {$y + $cut_size}]
        }
    }
    return $via
}

# Draws a strap of its net at y from x_from to x_to, ties it to the M9 straps
# that it crosses, and returns the number of crossings. Short shapes (the
# stack pads) keep the wider spacing of the kit's short edges.
proc draw_strap {name x_from x_to y width fences} {
    global block m8 m9_straps spacing short_edge short_edge_spacing shortest_crossing
    set low [expr {$y - $width / 2}]
    set high [expr {$low + $width}]
    set clear_low [expr {$low - $short_edge_spacing}]
    set clear_high [expr {$high + $short_edge_spacing}]
    set nearby {}
    foreach net {VDD VSS} {
        foreach item [items_near m8_bins $net $clear_low $clear_high] {
            lappend nearby [list $net {*}$item]
        }
    }

    # Pads of its own that stick out past an end are taken in.
    foreach item $nearby {
        lassign $item net x1 y1 x2 y2
        if {$net eq $name && $low <= $y1 && $y2 <= $high} {
            if {$x1 < $x_from && $x2 >= $x_from} {
                set x_from $x1
            }
            if {$x2 > $x_to && $x1 <= $x_to} {
                set x_to $x2
            }
        }
    }

    set cuts {}
    foreach item $nearby {
        lassign $item net x1 y1 x2 y2
        if {$net eq $name && $low <= $y1 && $y2 <= $high} {
            continue
        }
        set gap [expr {min($x2 - $x1, $y2 - $y1) < $short_edge ? $short_edge_spacing : $spacing}]
        if {$y2 + $gap <= $low || $y1 - $gap >= $high || $x2 + $gap <= $x_from || $x1 - $gap >= $x_to} {
            continue
        }
        lappend cuts [list [expr {$x1 - $gap}] [expr {$x2 + $gap}]]
    }
    foreach fence $fences {
        lassign $fence x1 y1 x2 y2
        if {$y2 + $spacing > $low && $y1 - $spacing < $high} {
            lappend cuts [list [expr {$x1 - $spacing}] [expr {$x2 + $spacing}]]
        }
    }
    set segments {}
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut cut_from cut_to
        if {$cut_from > $x_from} {
            lappend segments [list $x_from [expr {min($cut_from, $x_to)}]]
        }
        set x_from [expr {max($x_from, $cut_to)}]
    }
    if {$x_to > $x_from} {
        lappend segments [list $x_from $x_to]
    }

    set placed 0
    foreach segment $segments {
        lassign $segment from to
        set crossings {}
        foreach strap [dict get $m9_straps $name] {
            lassign $strap x1 y1 x2 y2
            set x1 [expr {max($x1, $from)}]
            set x2 [expr {min($x2, $to)}]
            if {$x2 - $x1 >= $shortest_crossing && $y1 <= $low && $high <= $y2} {
                lappend crossings [list $x1 $x2]
            }
        }
        if {![llength $crossings]} {
            continue
        }
        set wire $::added_wire($name)
        odb::dbSBox_create $wire $m8 $from $low $to $high STRIPE
        add_to_bins m8_bins $name $low $high [list $from $low $to $high]

        # An array goes only where every top via of the stacks under it lies
        # wholly inside, and replaces them.
        foreach crossing $crossings {
            lassign $crossing x1 x2
            set covered {}
            set clear 1
            foreach top_via [items_near top_via_bins $name $clear_low $clear_high] {
                if {[info exists ::removed($top_via)]} {
                    continue
                }
                lassign [box_of $top_via] via_x1 via_y1 via_x2 via_y2
                if {$via_x2 <= $x1 - $spacing || $via_x1 >= $x2 + $spacing || $via_y2 <= $clear_low || $via_y1 >= $clear_high} {
                    continue
                }
                if {$via_x1 >= $x1 && $via_x2 <= $x2 && $via_y1 >= $low && $via_y2 <= $high} {
                    lappend covered $top_via
                } else {
                    set clear 0
                }
            }
            if {!$clear} {
                continue
            }
            foreach top_via $covered {
                set ::removed($top_via) 1
                odb::dbSBox_destroy $top_via
            }
            set via [crossing_via [expr {$x2 - $x1}] [expr {$high - $low}]]
            odb::dbSBox_create $wire $via [expr {($x1 + $x2) / 2}] [expr {($low + $high) / 2}] STRIPE
            incr placed
        }
    }
    return $placed
}

# Bar straps and rail straps meet in the halo, out of step, so they join only
# through an M9 strap that both reach. On each side of a macro, a net whose
# M9 strap crosses the outer edge of the halo fills the halo with its bar
# straps. A net with no such strap brings its rail straps up to the macro.
proc crosses {name x} {
    foreach strap [dict get $::m9_straps $name] {
        lassign $strap x1 y1 x2 y2
        if {$x1 + $::shortest_crossing <= $x && $x + $::shortest_crossing <= $x2} {
            return 1
        }
    }
    return 0
}

set halo [ord::microns_to_dbu $sram_halo]
set bar_width [ord::microns_to_dbu $m8_bar_strap_width]
set bar_crossings 0
set rail_ends {}
foreach sram $srams {
    lassign $sram inst left bottom right top
    foreach name {VDD VSS} {
        if {[crosses $name [expr {$left - $halo}]]} {
            set west($name) [expr {$left - $halo + $spacing}]
        } else {
            set west($name) $left
            dict lappend rail_ends $name [list [expr {$left - $halo}] [expr {$bottom - $halo}] [expr {$top + $halo}] [expr {$left - $spacing}]]
        }
        if {[crosses $name [expr {$right + $halo}]]} {
            set east($name) [expr {$right + $halo - $spacing}]
        } else {
            set east($name) $right
            dict lappend rail_ends $name [list [expr {$right + $halo}] [expr {$bottom - $halo}] [expr {$top + $halo}] [expr {$right + $spacing}]]
        }
    }
    set fences {}
    foreach other $srams {
        lassign $other other_inst x1 y1 x2 y2
        if {$x2 <= $left || $x1 >= $right} {
            lappend fences [list $x1 $y1 $x2 $y2]
        }
    }
    foreach bar $bars {
        lassign $bar bar_inst name y
        if {$bar_inst eq $inst} {
            incr bar_crossings [draw_strap $name $west($name) $east($name) $y $bar_width $fences]
        }
    }
}

# Rails stop a few nm off the halo, on the site grid.
proc rail_end {name x y} {
    if {[dict exists $::rail_ends $name]} {
        foreach entry [dict get $::rail_ends $name] {
            lassign $entry edge low high end
            if {abs($x - $edge) <= $::shortest_crossing && $low < $y && $y < $high} {
                return $end
            }
        }
    }
    return $x
}

set rail_strap_width [ord::microns_to_dbu $m8_rail_strap_width]
set rail_crossings 0
foreach rail $rails {
    lassign $rail name x1 x2 y
    incr rail_crossings [draw_strap $name [rail_end $name $x1 $y] [rail_end $name $x2 $y] $y $rail_strap_width {}]
}
utl::report "M8 straps: [llength $bars] on SRAM bars with $bar_crossings crossings, [llength $rails] on rails with $rail_crossings crossings"
