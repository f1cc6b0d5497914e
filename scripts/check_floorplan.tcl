set repository [file dirname [file dirname [file normalize [info script]]]]
set failures 0

proc report {item passed detail} {
    global failures
    if {$passed} {
        puts [format "PASS  %-22s %s" $item $detail]
    } else {
        puts [format "FAIL  %-22s %s" $item $detail]
        incr failures
    }
}

proc stop {item detail} {
    report $item 0 $detail
    puts "floorplan check: FAILED, stopped at $item"
    exit 1
}

# INPUTS
set settings_file $repository/flow/settings.tcl
if {![file readable $settings_file]} {
    stop inputs "no settings at $settings_file"
}
source $settings_file
set layout_file [env_or_default DEF $pnr_dir/2_place.def]
foreach file [list $setup_file $layout_file] {
    if {![file readable $file]} {
        stop inputs "cannot read $file"
    }
}
source $setup_file
report inputs 1 "$layout_file"

# DEF TEXT
# Sections are looked for in the text itself, so that a file cut short fails
# here instead of reading as an empty design. Routed segments of signal nets
# are collected on the way for the layer and keep-out checks.
set needed_sections {DIEAREA ROW COMPONENTS PINS BLOCKAGES SPECIALNETS NETS}
set found_sections {}
set signal_layers_used {}
set keepout_segments {}
set units 0
set in_nets 0
set channel [open $layout_file]
while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
        continue
    }
    if {[regexp {^(DIEAREA|ROW|COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS)\M} $line -> section]} {
        dict set found_sections $section 1
        if {$section eq "NETS"} {
            set in_nets 1
        }
        continue
    }
    if {$line eq "END NETS"} {
        set in_nets 0
        continue
    }
    if {$in_nets && [regexp {(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)\s+(.*)$} $line -> layer path]} {
        dict set signal_layers_used $layer 1
        lappend keepout_segments [list $layer $path]
    }
}
close $channel
set missing {}
foreach section $needed_sections {
    if {![dict exists $found_sections $section]} {
        lappend missing $section
    }
}
if {[llength $missing] || $units == 0} {
    stop sections "missing from the DEF: [join $missing {, }] [expr {$units ? {} : {UNITS}}]"
}
report sections 1 [join $needed_sections {, }]

# DATABASE
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
if {[catch {read_def $layout_file} message]} {
    stop database "read_def failed: $message"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc overlaps {box x1 y1 x2 y2} {
    return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core [$block getCoreArea]

# OUTLINE
set aspect [expr {$die_height / $die_width}]
report aspect [expr {abs($aspect - $die_aspect) <= $check_aspect_tolerance}] \
    [format "%.3f (die %.2f x %.2f um, target %.2f)" $aspect $die_width $die_height $die_aspect]

set keepout_x1 [expr {round($die_width * (1.0 - $keepout_width_share) * $dbu)}]
set keepout_y1 0
set keepout_x2 [$die xMax]
set keepout_y2 [expr {round($die_height * $keepout_height_share * $dbu)}]
set core_keepout_area [expr {
    (min([$core xMax], $keepout_x2) - max([$core xMin], $keepout_x1)) *
    (min([$core yMax], $keepout_y2) - max([$core yMin], $keepout_y1)) / double($dbu) / $dbu}]
set free_area [expr {[microns [$core dx]] * [microns [$core dy]] - $core_keepout_area}]

set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        incr unplaced
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        continue
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / $free_area}]
set lowest [expr {$core_utilization - $check_utilization_below}]
set highest [expr {$core_utilization + $check_utilization_above}]
report utilization [expr {$utilization >= $lowest && $utilization <= $highest}] \
    [format "%.1f%% of the core less the keep-out (target %.0f%%, allowed %.0f to %.0f)" \
        $utilization $core_utilization $lowest $highest]
report placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

# KEEP-OUT
set inside {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]} {
        lappend inside [$inst getName]
    }
}
set keepout_text [format "(%.2f, 0) to (%.2f, %.2f) um" [microns $keepout_x1] [microns $keepout_x2] [microns $keepout_y2]]
report keepout_cells [expr {[llength $inside] == 0}] \
    "[llength $inside] instances in the keep-out $keepout_text [lrange $inside 0 4]"

set rows_inside 0
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]} {
        incr rows_inside
    }
}
report keepout_rows [expr {$rows_inside == 0}] "$rows_inside rows reach into the keep-out"

proc covers {box x1 y1 x2 y2} {
    return [expr {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2}]
}

set core_part [list [expr {max([$core xMin], $keepout_x1)}] [expr {max([$core yMin], $keepout_y1)}] \
                   [expr {min([$core xMax], $keepout_x2)}] [expr {min([$core yMax], $keepout_y2)}]]
set blocked 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [$blockage getBBox] {*}$core_part]} {
        set blocked 1
    }
}
report keepout_blockage $blocked "hard placement blockage over the keep-out"

set clear_level [[$tech findLayer M6] getRoutingLevel]
set obstructed {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [covers $box $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]} {
        dict set obstructed [$layer getName] 1
    }
}
set unobstructed {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $clear_level} {
        if {![dict exists $obstructed [$layer getName]]} {
            lappend unobstructed [$layer getName]
        }
    }
}
report keepout_obstruction [expr {[llength $unobstructed] == 0}] \
    "routing obstructions below M6, missing on: [expr {[llength $unobstructed] ? $unobstructed : {none}}]"

proc low_layer {layer} {
    global clear_level
    return [expr {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $clear_level}]
}

set supply_inside 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layer [$via getBottomLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {[low_layer $layer] && [overlaps $box $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]} {
                incr supply_inside
            }
        }
    }
}

# Signal segments are read from the DEF text: each point is ( x y ) with *
# for a repeated coordinate, and a segment lies between consecutive points.
set scale [expr {double($dbu) / $units}]
set signal_inside 0
foreach entry $keepout_segments {
    lassign $entry layer_name path
    set layer [$tech findLayer $layer_name]
    if {![low_layer $layer]} {
        continue
    }
    set x ""
    set y ""
    foreach {- px py} [regexp -all -inline {\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)} $path] {
        set x1 $x
        set y1 $y
        set x [expr {$px eq "*" ? $x : $px * $scale}]
        set y [expr {$py eq "*" ? $y : $py * $scale}]
        if {$x1 eq ""} {
            set x1 $x
            set y1 $y
        }
        if {min($x1, $x) < $keepout_x2 && max($x1, $x) > $keepout_x1 &&
            min($y1, $y) < $keepout_y2 && max($y1, $y) > $keepout_y1} {
            incr signal_inside
        }
    }
}
report keepout_wires [expr {$supply_inside == 0 && $signal_inside == 0}] \
    "$supply_inside supply and $signal_inside signal shapes below M6 inside the keep-out"

# PINS
proc side {bterm} {
    global die
    set sides {}
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        if {[$box xMin] <= [$die xMin]} {
            lappend sides west
        } elseif {[$box xMax] >= [$die xMax]} {
            lappend sides east
        } elseif {[$box yMax] >= [$die yMax]} {
            lappend sides north
        } elseif {[$box yMin] <= [$die yMin]} {
            lappend sides south
        } else {
            lappend sides inside
        }
    }
    return [lsort -unique $sides]
}

proc pin_box {bterm} {
    return [[lindex [$bterm getBPins] 0] getBBox]
}

set wrong_side {}
set unplaced_pins {}
set bands {}
set pin_layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![llength [$bterm getBPins]]} {
        lappend unplaced_pins $name
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict set pin_layers [[$box getTechLayer] getName] 1
        }
    }
    if {[regexp {^ingress(\d+)_} $name -> port]} {
        set wanted west
        dict lappend bands west,$port [pin_box $bterm]
    } elseif {[regexp {^(egress|report)(\d+)_} $name -> - port]} {
        set wanted east
        dict lappend bands east,$port [pin_box $bterm]
    } else {
        set wanted north
    }
    if {[side $bterm] ne $wanted} {
        lappend wrong_side "$name ([join [side $bterm] /], not $wanted)"
    }
}
report pin_sides [expr {[llength $wrong_side] == 0 && [llength $unplaced_pins] == 0}] \
    "[llength $wrong_side] pins on the wrong edge, [llength $unplaced_pins] unplaced [lrange [concat $wrong_side $unplaced_pins] 0 3]"

set order_faults {}
set band_count 0
foreach edge {west east} {
    for {set port 0} {$port < $port_count} {incr port} {
        if {![dict exists $bands $edge,$port]} {
            lappend order_faults "no $edge pins of port $port"
            continue
        }
        incr band_count
        set boxes [dict get $bands $edge,$port]
        dict set lowest_pin $edge,$port [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
        dict set highest_pin $edge,$port [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    }
    for {set port 1} {$port < $port_count} {incr port} {
        set above [expr {$port - 1}]
        if {[dict exists $bands $edge,$port] && [dict exists $bands $edge,$above] &&
            [dict get $highest_pin $edge,$port] > [dict get $lowest_pin $edge,$above]} {
            lappend order_faults "$edge port $port overlaps or passes port $above"
        }
    }
}
report pin_order [expr {[llength $order_faults] == 0}] \
    "$band_count port bands, port 0 at the north [lrange $order_faults 0 3]"

set east_in_keepout 0
foreach key [dict keys $bands east,*] {
    foreach box [dict get $bands $key] {
        if {[$box yMin] < $keepout_y2} {
            incr east_in_keepout
        }
    }
}
report pin_keepout_edge [expr {$east_in_keepout == 0}] "$east_in_keepout east pins beside the keep-out"

set off_centre {}
foreach name {clk rst_n} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
        lappend off_centre "$name missing"
        continue
    }
    set box [pin_box $bterm]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    if {abs([microns $centre] - $die_width / 2.0) > $check_centre_tolerance * $die_width} {
        lappend off_centre "$name at [format %.1f [microns $centre]] um"
    }
}
report pin_clock_reset [expr {[llength $off_centre] == 0}] \
    "clk and rst_n within [format %.1f [expr {$check_centre_tolerance * $die_width}]] um of the middle of the north edge [join $off_centre {, }]"

# MACROS
set macro_faults {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    if {![regexp {^g_port\\?\[([0-9]+)\\?\]\.} [$inst getName] -> port]} {
        lappend macro_faults "[$inst getName] has no port index"
        continue
    }
    set box [$inst getBBox]
    set pin_x 0.0
    set pin_count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        set pin_x [expr {$pin_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
        incr pin_count
    }
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set facing [expr {$pin_x / $pin_count < $centre ? "west" : "east"}]
    set wanted [expr {$port % 2 == 0 ? "west" : "east"}]
    if {$facing ne $wanted} {
        lappend macro_faults "port $port faces $facing ([$inst getOrient])"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend macro_faults "port $port is [$inst getPlacementStatus]"
    }
    if {![covers $core [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend macro_faults "port $port leaves the core"
    }
    dict set macros $port $box
}
if {[dict size $macros] != $port_count} {
    lappend macro_faults "[dict size $macros] SRAMs, not $port_count"
} else {
    set west_edge [[dict get $macros 0] xMax]
    set band [expr {[$core dy] / double($port_count)}]
    for {set port 0} {$port < $port_count} {incr port} {
        set box [dict get $macros $port]
        if {$port % 2 == 0 && [$box xMax] != $west_edge} {
            lappend macro_faults "port $port is out of the west column"
        }
        if {$port % 2 == 1 && [$box xMin] != $west_edge} {
            lappend macro_faults "port $port is not back to back with the west column"
        }
        set band_centre [expr {[$core yMax] - ($port + 0.5) * $band}]
        set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
        if {abs($centre - $band_centre) > ($band + [$box getDY]) / 2.0} {
            lappend macro_faults "port $port is off its band"
        }
    }
}
report macros [expr {[llength $macro_faults] == 0}] \
    "[dict size $macros] SRAMs, even ports west facing west, odd ports east facing east [lrange $macro_faults 0 3]"

# SCAN CHAINS
# Chains are traced from scan_in to scan_out through buffers and inverters,
# so the check also holds after repair has padded or split the shift paths.
proc is_buffer {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
    global scan_flop_pattern
    return [regexp $scan_flop_pattern [[$inst getMaster] getName]]
}

proc chain_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[is_buffer $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc clock_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return none
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return none
        }
        if {$net eq "NULL"} {
            return none
        }
    }
    return none
}

proc data_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return port
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return none
    }
    return [clock_source $net]
}

set chain_faults {}
set on_chain {}
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
        lappend chain_faults "chain $chain has no scan_in net"
        continue
    }
    set net [$in_port getNet]
    set length 0
    set last ""
    set domains {}
    while {1} {
        set loads [chain_loads $net]
        set flops [lsearch -all -inline -index 0 $loads flop]
        set ports [lsearch -all -inline -index 0 $loads port]
        if {[llength $flops] == 0 && [lsearch -exact $ports [list port "scan_out\[$chain\]"]] >= 0} {
            break
        }
        if {[llength $flops] != 1} {
            lappend chain_faults "chain $chain breaks after $length flip-flops ([llength $flops] next stages)"
            set last ""
            break
        }
        set last [lindex $flops 0 1]
        if {[dict exists $on_chain [$last getName]]} {
            lappend chain_faults "chain $chain loops at [$last getName]"
            set last ""
            break
        }
        dict set on_chain [$last getName] $chain
        dict set domains [domain $last] 1
        incr length
        set net [[$last findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend chain_faults "chain $chain ends open at [$last getName]"
            set last ""
            break
        }
    }
    lappend lengths $length
    if {$last eq ""} {
        continue
    }
    set wanted [expr {$chain == $scan_management_chain ? $scan_management_clock : "clk"}]
    if {[dict keys $domains] ne [list $wanted]} {
        lappend chain_faults "chain $chain mixes clocks [dict keys $domains]"
    }
    set source [data_source [[$last findITerm D] getNet]]
    if {[string match $synchronizer_first_stage [$last getName]] || $source eq "port" ||
        ($source ne "" && [is_scan_flop $source] && [domain $source] ne [domain $last])} {
        lappend chain_faults "chain $chain ends on a synchronizer or crossing ([$last getName])"
    }
}

set scan_flops 0
set off_chain {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        incr scan_flops
        if {![dict exists $on_chain [$inst getName]]} {
            lappend off_chain [$inst getName]
        }
    }
}
set traced [expr {[llength $lengths] == $scan_chain_count && [llength $chain_faults] == 0}]
report scan_chains $traced \
    "[llength $lengths] chains of $scan_chain_count traced, lengths $lengths [lrange $chain_faults 0 3]"
if {$traced} {
    set core_lengths [lreplace $lengths $scan_management_chain $scan_management_chain]
    set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
    report scan_balance [expr {$spread <= 1}] "core chains differ by $spread flip-flops"
} else {
    report scan_balance 0 "not judged, since the chains do not trace"
}
report scan_coverage [expr {$scan_flops > 0 && [llength $off_chain] == 0}] \
    "$scan_flops scan flip-flops, [llength $off_chain] off every chain [lrange $off_chain 0 3]"

# LAYERS
set signal_range [lrange $signal_layers 0 end]
set stray {}
foreach layer [concat [dict keys $signal_layers_used] [dict keys $pin_layers]] {
    if {[lsearch -exact $signal_range $layer] < 0} {
        lappend stray $layer
    }
}
set expected_route "[lindex $signal_layers 1]-[lindex $signal_layers end]"
report signal_layers [expr {[llength $stray] == 0 && "$min_route_layer-$max_route_layer" eq $expected_route}] \
    "signals and pins on [lsort -unique [concat [dict keys $signal_layers_used] [dict keys $pin_layers]]], routing $min_route_layer-$max_route_layer [lsort -unique $stray]"

# Via stacks carry small DRCFILL pads on every layer they pass, so only
# straps, rails and rings count here.
set supply_layers {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getWireShapeType] ne "DRCFILL"} {
                dict set supply_layers [[$box getTechLayer] getName] 1
            }
        }
    }
}
set allowed [concat [lrange $signal_layers 0 1] $grid_layers]
set stray [lmap layer [dict keys $supply_layers] {expr {[lsearch -exact $allowed $layer] < 0 ? $layer : [continue]}}]
report supply_layers [expr {[llength $stray] == 0 && [dict size $supply_layers] > 0}] \
    "supply wires on [lsort [dict keys $supply_layers]], rails and grid only"

if {$failures} {
    puts "floorplan check: FAILED, $failures items"
    exit 1
}
puts "floorplan check: passed"
exit 0
