set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/eco_settings.tcl
source $setup_file
source $flow_dir/guards.tcl
source $flow_dir/timing.tcl
set_thread_count $threads

set eco_dir [env_or_default ECO_DIR $build_dir/eco/pnr]
set eco_reports $eco_dir/reports
set start_layout [env_or_default ECO_START $pnr_dir/6_final.odb]
set patched_rtl [env_or_default ECO_RTL $build_dir/eco/source/rtl/mgmt_port.v]
file mkdir $eco_reports

# REVISION
# The value built into the layout must be the patched RTL's.
set channel [open $patched_rtl]
set text [read $channel]
close $channel
if {![regexp {REVISION\s*=\s*16'h([0-9a-fA-F]+)} $text -> rtl_revision]} {
    error "eco: no REVISION in $patched_rtl"
}
if {[scan $rtl_revision %x] != $eco_revision} {
    error [format "eco: the settings give revision 0x%04x, the patched RTL 0x%s" $eco_revision $rtl_revision]
}

# DESIGN
read_corner_libraries
read_db $start_layout
define_timing_scenes
set ::clock_tree_built 1
read_mode_constraints
source $rc_file
set_dont_use [concat $dont_use $hold_buffers]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_route_layers
foreach {layer share} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

set block [ord::get_db_block]
set db [ord::get_db]
set fill_masters [lmap cell $fill_cells {regsub {_L$} $cell {_*}}]

proc is_fill {inst} {
    set name [[$inst getMaster] getName]
    foreach pattern $::fill_masters {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc find_master {name} {
    foreach pattern $::dont_use {
        if {[string match $pattern $name]} {
            error "eco: $name is a dont_use cell ($pattern)"
        }
    }
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "eco: no cell $name in the libraries"
    }
    return $master
}

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is on no net"
    }
    return $net
}

proc centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [$inst getLocation] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# The pins of every signal net with each pin's place, so that a step can
# tell which nets it changed.
proc net_pins {} {
    set pins [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set list {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend list "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
        }
        foreach bterm [$net getBTerms] {
            lappend list [$bterm getName]
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}

proc changed_nets {before after} {
    set changed {}
    dict for {name pins} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            lappend changed $name
        }
    }
    return $changed
}

# START CELLS
# Every cell of the start layout keeps its master and place. Their placement
# status is kept to be restored before the database is written.
set dbu [$block getDbUnitsPerMicron]
set start_status [dict create]
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    dict set start_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_count [dict size $start_status]
set start_pins [net_pins]
puts "eco: start layout $start_layout, $start_count cells"

proc lock_start_cells {} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_status [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
}

proc hold_start_cells {value} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_status [$inst getName]] && ![is_fill $inst]} {
            $inst setDoNotTouch $value
        }
    }
}

# ROOM
# Fill makes room for new cells. What no new cell overlaps afterwards goes
# back with its name and place, so that only displaced fill leaves the layout.
proc remove_fill {insts} {
    set removed {}
    foreach inst $insts {
        lappend removed [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
        odb::dbInst_destroy $inst
    }
    return $removed
}

proc restore_fill {removed new_cells prefix} {
    set displaced {}
    foreach entry $removed {
        lassign $entry name master_name location orient status
        set master [$::db findMaster $master_name]
        lassign $location fx fy
        set fx1 [expr {$fx + [$master getWidth]}]
        set fy1 [expr {$fy + [$master getHeight]}]
        set overlapped 0
        foreach inst $new_cells {
            set box [$inst getBBox]
            if {[$box xMin] < $fx1 && [$box xMax] > $fx && [$box yMin] < $fy1 && [$box yMax] > $fy} {
                set overlapped 1
                break
            }
        }
        if {$overlapped} {
            lappend displaced $name
            continue
        }
        set inst [odb::dbInst_create $::block $master $name]
        $inst setOrient $orient
        $inst setLocation $fx $fy
        $inst setPlacementStatus $status
    }
    filler_placement -prefix $prefix $::fill_masters
    global_connect
    return $displaced
}

proc restore_start_status {} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_status $name]} {
            $inst setPlacementStatus [dict get $::start_status $name]
        }
    }
}

# REGISTERS
set registers [dict create]
set addresses [dict create]
foreach inst [$block getInsts] {
    if {[regexp "^$eco_register" [$inst getName] -> bit]} {
        dict set registers $bit $inst
    } elseif {[regexp "^$eco_address_register" [$inst getName] -> bit]} {
        dict set addresses $bit $inst
    }
}
if {[dict size $registers] != 16 || [dict size $addresses] != 8} {
    error "eco: found [dict size $registers] read_hold and [dict size $addresses] read_address registers, not 16 and 8"
}

# SAMPLE ENABLE
# Synthesis built the enable of most read_hold registers as an OAI22 in front
# of the D pin, whose input pair with the register's own QN holds the value
# while the pair's other input is low. That input is the sample enable,
# take_sample, and all such registers must agree on it. The mux must select
# the revision only under it, or read_hold would change between reads, so the
# enable joins the decode. The equivalence proof covers the other registers.
set enable ""
set enable_votes 0
dict for {bit register} $registers {
    set d_net [net_of $register D]
    set q_net [net_of $register QN]
    set driver ""
    foreach iterm [$d_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match OAI22x* [[$driver getMaster] getName]]} {
        continue
    }
    set partner ""
    foreach {first second} {A1 A2 A2 A1 B1 B2 B2 B1} {
        if {[net_of $driver $first] eq $q_net} {
            set partner [[net_of $driver $second] getName]
        }
    }
    if {$partner eq ""} {
        continue
    }
    if {$enable ne "" && $partner ne $enable} {
        error "eco: read_hold registers are enabled by $enable and $partner"
    }
    set enable $partner
    incr enable_votes
}
if {$enable eq ""} {
    error "eco: no read_hold register shows its sample enable"
}
puts "eco: the sample enable is net $enable, by $enable_votes of 16 registers"

# GLOBAL ROUTE
global_route -start_incremental

# EDITS
# The decode of the address, from the registers' QN outputs:
#   high   = NOR of the QN of the set bits
#   low    = AND of the QN of four clear bits
#   middle = AND of the QN of the other two clear bits and the sample enable
# and select and its complement from the three. Each bit's AO22 takes the
# revision bit under select and the old D logic under its complement.
set ones {}
set zeros {}
for {set bit 0} {$bit < 8} {incr bit} {
    set register [dict get $addresses $bit]
    if {[[$register getMaster] findMTerm QN] eq "NULL"} {
        error "eco: [$register getName] has no QN output"
    }
    if {($eco_address >> $bit) & 1} {
        lappend ones [net_of $register QN]
    } else {
        lappend zeros [net_of $register QN]
    }
}
if {[llength $ones] != 2 || [llength $zeros] != 6} {
    error [format "eco: the decode is built for two set and six clear address bits, 0x%02x has %d set" $eco_address [llength $ones]]
}

set new_cells {}
proc new_cell {master_name name} {
    set inst [odb::dbInst_create $::block [find_master $master_name] $name]
    if {$inst eq "NULL"} {
        error "eco: cannot make $name"
    }
    lappend ::new_cells $inst
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "eco: cannot make net $name"
    }
    return $net
}

proc join_pin {inst pin net} {
    [$inst findITerm $pin] connect $net
}

set decode [dict create]
dict for {part master_name} $eco_decode_cells {
    dict set decode $part [new_cell $master_name eco_revision_decode_$part]
}
foreach part {low middle high} {
    dict set decode_nets $part [new_net eco_revision_$part]
    join_pin [dict get $decode $part] Y [dict get $decode_nets $part]
}
foreach pin {A B C D} net [lrange $zeros 0 3] {
    join_pin [dict get $decode low] $pin $net
}
foreach pin {A B C} net [concat [lrange $zeros 4 5] [list [$block findNet $enable]]] {
    join_pin [dict get $decode middle] $pin $net
}
foreach pin {A B} net $ones {
    join_pin [dict get $decode high] $pin $net
}
foreach part {select select_n} {
    set net [new_net eco_revision_$part]
    dict set decode_nets $part $net
    join_pin [dict get $decode $part] Y $net
    foreach pin {A B C} input {low middle high} {
        join_pin [dict get $decode $part] $pin [dict get $decode_nets $input]
    }
}

lassign $tie_high_cell tie_high_master tie_high_pin
lassign $tie_low_cell tie_low_master tie_low_pin
set ties {}
dict for {bit register} $registers {
    set mux [new_cell $eco_mux_cell eco_revision_mux_$bit]
    set high [new_cell $tie_high_master eco_revision_tie_high_$bit]
    set low [new_cell $tie_low_master eco_revision_tie_low_$bit]
    lappend ties $high $low

    # The constant comes from one cell of the pair. The other stays in place,
    # so that another value needs only a change of metal.
    set constant [new_net eco_revision_bit_$bit]
    if {($eco_revision >> $bit) & 1} {
        join_pin $high $tie_high_pin $constant
    } else {
        join_pin $low $tie_low_pin $constant
    }

    set old_d [net_of $register D]
    set new_d [new_net eco_revision_d_$bit]
    [$register findITerm D] disconnect
    join_pin $register D $new_d
    join_pin $mux Y $new_d
    join_pin $mux A1 [dict get $decode_nets select]
    join_pin $mux A2 $constant
    join_pin $mux B1 [dict get $decode_nets select_n]
    join_pin $mux B2 $old_d
}
foreach inst $ties {
    $inst setDoNotTouch 1
}
global_connect

# PLACEMENT
# The new cells start at the register that they feed, the decode at the
# centre of the address registers.
set decode_centre [centre [dict values $addresses]]
set select_centre [centre [concat [dict values $addresses] [dict values $registers]]]
foreach inst $new_cells {
    set name [$inst getName]
    if {[regexp {_([0-9]+)$} $name -> bit]} {
        set location [[dict get $registers $bit] getLocation]
    } elseif {[string match *select* $name]} {
        set location $select_centre
    } else {
        set location $decode_centre
    }
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
}

# Fill within the reach of the registers makes room, and every start cell
# else is locked. The reach grows until the room is ample.
# Fill under a signal wire on the clear layers is left in place. A new cell
# there would put its pins under another net's wire, and the router would
# then move that wire (three such nets in run R31).
proc wired_boxes {x0 y0 x1 y1} {
    set layers [lmap name $::eco_clear_layers {[ord::get_db_tech] findLayer $name}]
    set shape [odb::dbShape]
    set boxes {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
            continue
        }
        set shapes [odb::dbWireShapeItr]
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            if {[$shape isVia] || [lsearch -exact $layers [$shape getTechLayer]] < 0} {
                continue
            }
            if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
                lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $boxes
}

proc under_wire {box boxes} {
    foreach wired $boxes {
        lassign $wired x0 y0 x1 y1
        if {$x1 > [$box xMin] && $x0 < [$box xMax] && $y1 > [$box yMin] && $y0 < [$box yMax]} {
            return 1
        }
    }
    return 0
}

set new_area 0
foreach inst $new_cells {
    set master [$inst getMaster]
    set new_area [expr {$new_area + double([$master getWidth]) * [$master getHeight]}]
}
set anchors [concat [dict values $registers] [dict values $addresses]]
set reach [ord::microns_to_dbu $eco_fill_reach]
while 1 {
    set x0 [expr {[tcl::mathfunc::min {*}[lmap inst $anchors {[$inst getBBox] xMin}]] - $reach}]
    set y0 [expr {[tcl::mathfunc::min {*}[lmap inst $anchors {[$inst getBBox] yMin}]] - $reach}]
    set x1 [expr {[tcl::mathfunc::max {*}[lmap inst $anchors {[$inst getBBox] xMax}]] + $reach}]
    set y1 [expr {[tcl::mathfunc::max {*}[lmap inst $anchors {[$inst getBBox] yMax}]] + $reach}]
    set room {}
    set room_area 0
    set wired [wired_boxes $x0 $y0 $x1 $y1]
    foreach inst [$block getInsts] {
        if {![is_fill $inst]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1
            && ![under_wire $box $wired]} {
            lappend room $inst
            set room_area [expr {$room_area + double([$box getDX]) * [$box getDY]}]
        }
    }
    if {$room_area >= $eco_room_factor * $new_area} {
        break
    }
    set reach [expr {$reach * 2}]
    if {$reach > [ord::microns_to_dbu 100.0]} {
        error "eco: no room for the new cells within 100 um of the registers"
    }
}
# TIE PAIRS
# Each pair takes the place of one fill cell wide enough for both, the
# nearest to its register, so that the two stand side by side in one row.
set pair_width [expr {[[$db findMaster $tie_high_master] getWidth] + [[$db findMaster $tie_low_master] getWidth]}]
set slots {}
foreach inst $room {
    if {[[$inst getMaster] getWidth] >= $pair_width} {
        lappend slots $inst
    }
}
dict for {bit register} $registers {
    lassign [$register getLocation] rx ry
    set best ""
    foreach inst $slots {
        lassign [$inst getLocation] fx fy
        set distance [expr {abs($fx - $rx) + abs($fy - $ry)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no fill cell left for the tie pair of bit $bit"
    }
    set slots [lsearch -all -inline -not -exact $slots $best]
    lassign [$best getLocation] fx fy
    set high [$block findInst eco_revision_tie_high_$bit]
    set low [$block findInst eco_revision_tie_low_$bit]
    foreach inst [list $high $low] x [list $fx [expr {$fx + [[$high getMaster] getWidth]}]] {
        $inst setOrient [$best getOrient]
        $inst setLocation $x $fy
        $inst setPlacementStatus LOCKED
    }
}

set removed_fill [remove_fill $room]
puts [format "eco: %d new cells, %.2f um2, in room of %.2f um2 freed from %d fill cells within %.1f um" \
    [llength $new_cells] [expr {$new_area / ($dbu * $dbu)}] [expr {$room_area / ($dbu * $dbu)}] \
    [llength $room] [expr {double($reach) / $dbu}]]

lock_start_cells
detailed_placement
check_placement
foreach inst $ties {
    $inst setPlacementStatus PLACED
}

# TIE PAIR CHECK
dict for {bit register} $registers {
    set high [[$block findInst eco_revision_tie_high_$bit] getBBox]
    set low [[$block findInst eco_revision_tie_low_$bit] getBBox]
    set gap [expr {max([$high xMin] - [$low xMax], [$low xMin] - [$high xMax])}]
    if {[$high yMin] != [$low yMin] || $gap > [ord::microns_to_dbu $eco_tie_pair_gap]} {
        error "eco: the tie pair of bit $bit does not stand side by side"
    }
}

global_route -end_incremental -congestion_report_file $eco_reports/eco_congestion.rpt

# The global route of the edited layout, from which the layer RC check
# estimates every net, the new ones too.
write_db $eco_dir/eco_groute.odb

# ROUTE ROUND
# The wires of every net whose pins changed or moved are removed, and the
# router connects them again. Antenna repair is followed by a route of its
# own, then fill goes where the new cells left gaps and the supplies are
# joined.
proc route_round {round before removed_fill new_cells} {
    global block eco_reports min_route_layer max_route_layer route_time_limit
    global sram_access_strip_layer sram_access_strip eco_antenna_passes eco_fill_prefix

    set changed [changed_nets $before [net_pins]]
    foreach name $changed {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco round $round: wires of [llength $changed] changed nets removed"

    # The SRAM pin access strips, as in the detailed route stage.
    set strip_layer [[ord::get_db_tech] findLayer $sram_access_strip_layer]
    lassign [lmap value $sram_access_strip {ord::microns_to_dbu $value}] near far
    set access_strips {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set pin_box ""
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL"} {
                set pin_box [$iterm getBBox]
                break
            }
        }
        if {[$pin_box xMin] == [$box xMin]} {
            set strip [list [expr {[$box xMin] + $near}] [expr {[$box xMin] + $far}]]
        } else {
            set strip [list [expr {[$box xMax] - $far}] [expr {[$box xMax] - $near}]]
        }
        lappend access_strips [odb::dbObstruction_create $block $strip_layer \
            [lindex $strip 0] [$box yMin] [lindex $strip 1] [$box yMax]]
    }

    for {set pass 0} {$pass <= $eco_antenna_passes} {incr pass} {
        set report $eco_reports/eco_${round}_${pass}_drc.rpt
        detailed_route -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer \
            -output_drc $report -droute_time_limit $route_time_limit -verbose 1
        set violations [signal_marker_count $report]
        if {$violations} {
            error "eco round $round: $violations routing violations left, listed in [file tail $report]"
        }
        set antennas [check_antennas -report_file $eco_reports/eco_${round}_${pass}_antenna.rpt]
        puts "eco round $round: route $pass left no violations and $antennas antenna violations"
        if {!$antennas} {
            break
        }
        if {$pass == $eco_antenna_passes} {
            error "eco round $round: $antennas antenna violations after $eco_antenna_passes repairs"
        }
        repair_antennas -jumper_only
    }
    foreach strip $access_strips {
        odb::dbObstruction_destroy $strip
    }

    set displaced [restore_fill $removed_fill $new_cells ${eco_fill_prefix}${round}_]
    puts "eco round $round: [llength $displaced] fill cells displaced"
    return [list [llength $changed] $displaced]
}

# TIMING
# The whole block at every scene, from a fresh extraction.
proc time_block {round} {
    global eco_dir eco_reports platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $eco_dir/eco_round_$round.spef
    read_mode_constraints_on [list read_scene_parasitics $eco_dir/eco_round_$round.spef]
    report_scene_slack "eco round $round" $eco_reports/eco_${round}_slack.rpt
    report_limit_violations "eco round $round"
    set misses 0
    foreach scene [sta::scenes] {
        foreach side {max min} {
            if {[sta::worst_slack_scene $scene $side] < 0} {
                incr misses
            }
        }
    }
    return $misses
}

lassign [route_round 1 $start_pins $removed_fill $new_cells] rerouted displaced
set misses [time_block 1]
set round 1
while {$misses} {
    if {$round == $eco_rounds} {
        error "eco: $misses scenes still miss setup or hold after $round rounds"
    }
    incr round

    # REPAIR
    # Start cells are held, so repair can only add buffers and change the
    # new cells, and the clock tree stays as it is. All fill makes room, and
    # what the repair does not take goes back.
    set before [net_pins]
    set cells_before [lsort [lmap inst [$block getInsts] {$inst getName}]]
    set room {}
    foreach inst [$block getInsts] {
        if {[is_fill $inst]} {
            lappend room $inst
        }
    }
    set removed_fill [remove_fill $room]
    hold_start_cells 1
    global_route -start_incremental
    repair_timing -setup -skip_last_gasp -skip_gate_cloning -skip_pin_swap
    unset_dont_use $hold_buffers
    repair_timing -hold -hold_margin $eco_hold_margin -skip_last_gasp
    set_dont_use $hold_buffers
    lock_start_cells
    detailed_placement
    global_route -end_incremental
    hold_start_cells 0
    set repair_cells {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact -sorted $cells_before [$inst getName]] < 0} {
            lappend repair_cells $inst
        }
    }
    puts "eco round $round: [llength $repair_cells] cells added by repair"
    lassign [route_round $round $before $removed_fill $repair_cells] count more
    incr rerouted $count
    lappend displaced {*}$more
    set misses [time_block $round]
}
restore_start_status

# CHECKS
check_placement
check_supplies VDD VSS
check_scan_enable_tree
set removed {}
set moved {}
dict for {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {$name ni $displaced} {
            lappend removed $name
        }
    } elseif {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $place} {
        lappend moved $name
    }
}
if {[llength $removed] || [llength $moved]} {
    error "eco: start cells removed ([llength $removed]) or moved or resized ([llength $moved]): [lrange [concat $removed $moved] 0 9]"
}
set antenna_violations [check_antennas -report_file $eco_reports/6_final_antenna.rpt]
drt::check_drc -output_file $eco_reports/6_final_drc.rpt
set markers [signal_marker_count $eco_reports/6_final_drc.rpt]
puts "eco checks: $markers design rule markers on signal nets, $antenna_violations antenna violations"
if {$markers || $antenna_violations} {
    error "eco checks: $markers design rule markers on signal nets and $antenna_violations antenna violations"
}
set added [expr {[llength [$block getInsts]] - $start_count + [llength $displaced]}]
set channel [open $eco_reports/displaced_fill.txt w]
puts $channel [join [lsort $displaced] \n]
close $channel
puts "eco: $round rounds, $added cells added, [llength $displaced] fill cells displaced (displaced_fill.txt), $rerouted nets rerouted by the stage"

# OUTPUT
write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog $eco_dir/6_final.v
file copy -force $eco_dir/eco_round_$round.spef $eco_dir/6_final.spef

# REPORTS
report_vt_mix "eco"
report_clock_skew > $eco_reports/6_final_skew.rpt
report_clock_skew -hold >> $eco_reports/6_final_skew.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $eco_reports/6_final_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $eco_reports/6_final_hold_paths.rpt
report_checks -through [get_nets eco_revision_select] -path_delay max -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $eco_reports/6_final_revision_paths.rpt
report_design_area
