set block [ord::get_db_block]
set db [ord::get_db]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || $bterm eq ""} {
        error "scan: the design has no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || $net eq ""} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    global block
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# SCAN FLIP-FLOPS BY DOMAIN
set management_flops {}
foreach cell [all_registers -clock $scan_management_clock -cells] {
    dict set management_flops [[sta::sta_to_db_inst $cell] getName] 1
}
set core_chain_flops {}
set management_chain_flops {}
foreach inst [$block getInsts] {
    if {![regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
        continue
    }
    if {[dict exists $management_flops [$inst getName]]} {
        lappend management_chain_flops [list {*}[centre $inst] $inst]
    } else {
        lappend core_chain_flops [list {*}[centre $inst] $inst]
    }
}
puts "scan: [llength $core_chain_flops] core and [llength $management_chain_flops] management scan flip-flops"

# CHAIN END RULE
# A chain must not end on the first stage of a synchronizer, nor on any
# flip-flop that samples another clock domain or a port directly, because its
# value is not settled when scan_out is captured.
proc data_source {net} {
    while {1} {
        if {[llength [$net getBTerms]]} {
            return port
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
        if {![regexp {^(BUF|HB|INV)} $master]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
}

proc safe_chain_end {inst} {
    global synchronizer_first_stage management_flops
    if {[string match $synchronizer_first_stage [$inst getName]]} {
        return 0
    }
    set data_net [[$inst findITerm D] getNet]
    if {$data_net eq "NULL" || $data_net eq ""} {
        return 1
    }
    set source [data_source $data_net]
    if {$source eq "port"} {
        return 0
    }
    if {$source eq "none" || ![regexp {^(SDF|DFF)} [[$source getMaster] getName]]} {
        return 1
    }
    set own [dict exists $management_flops [$inst getName]]
    set other [dict exists $management_flops [$source getName]]
    return [expr {$own == $other}]
}

proc settle_chain_end {chain} {
    set last [expr {[llength $chain] - 1}]
    if {[safe_chain_end [lindex $chain $last 2]]} {
        return $chain
    }
    for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
        if {[safe_chain_end [lindex $chain $index 2]]} {
            set swap [lindex $chain $index]
            lset chain $index [lindex $chain $last]
            lset chain $last $swap
            return $chain
        }
    }
    error "scan: no flip-flop of a chain may end it"
}

# CORE CHAINS
# Core flip-flops are split by x into strips of equal count, one a chain. Each
# chain runs south down the west half of its strip and back north up the east
# half, so both of its ends lie near the north edge.
set core_chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    if {$chain != $scan_management_chain} {
        set pin_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
        lappend core_chains [list [$pin_box xMin] $chain]
    }
}
set core_chains [lsort -integer -index 0 $core_chains]
set core_chain_count [llength $core_chains]

set sorted [lsort -integer -index 0 $core_chain_flops]
set total [llength $sorted]
set start 0
set chains {}
for {set strip 0} {$strip < $core_chain_count} {incr strip} {
    set end [expr {($strip + 1) * $total / $core_chain_count}]
    set members [lrange $sorted $start [expr {$end - 1}]]
    set start $end
    set half [expr {[llength $members] / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 1 [lrange $members $half end]]
    dict set chains [lindex $core_chains $strip 1] [settle_chain_end [concat $down $up]]
}

# MANAGEMENT CHAIN
# The management domain is small, so its chain simply takes the nearest
# flip-flop next, starting from the scan_in pin.
set pin_box [[lindex [[$block findBTerm "scan_in\[$scan_management_chain\]"] getBPins] 0] getBBox]
set x [$pin_box xMin]
set y [$pin_box yMin]
set remaining $management_chain_flops
set ordered {}
while {[llength $remaining]} {
    set best 0
    set best_distance -1
    set index 0
    foreach entry $remaining {
        set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    set entry [lindex $remaining $best]
    lappend ordered $entry
    set remaining [lreplace $remaining $best $best]
    set x [lindex $entry 0]
    set y [lindex $entry 1]
}
dict set chains $scan_management_chain [settle_chain_end $ordered]

# STITCH
# SDFH has only QN, so every stage inverts the shifted data.
dict for {chain members} $chains {
    set net [port_net "scan_in\[$chain\]"]
    foreach entry $members {
        set inst [lindex $entry 2]
        [$inst findITerm SI] connect $net
        set net [output_net $inst QN]
    }

    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set tied_net [$out_port getNet]
    if {$tied_net ne "NULL" && $tied_net ne ""} {
        $out_port disconnect
        set loads 0
        set drivers {}
        foreach iterm [$tied_net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$tied_net getBTerms]] == 0} {
            foreach driver $drivers {
                odb::dbInst_destroy $driver
            }
            odb::dbNet_destroy $tied_net
        }
    }
    $out_port connect $net
    puts "scan: chain $chain holds [llength $members] flip-flops"
}

# SCAN ENABLE TREE
# Functional mode holds scan_en by case analysis, so timing repair leaves its
# net alone. The tree is built here instead, by halving the sinks by location
# into groups of at most the fanout limit, level by level up to the port.
proc split_sinks {sinks limit} {
    set count [llength $sinks]
    set groups [expr {($count + $limit - 1) / $limit}]
    if {$groups <= 1} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sinks [lsort -integer -index $axis $sinks]
    set first [expr {$count * ($groups / 2) / $groups}]
    return [concat [split_sinks [lrange $sinks 0 [expr {$first - 1}]] $limit] \
                   [split_sinks [lrange $sinks $first end] $limit]]
}

set enable_net [port_net scan_en]
set sinks {}
foreach iterm [$enable_net getITerms] {
    lappend sinks [list {*}[centre [$iterm getInst]] $iterm]
    $iterm disconnect
}
dict for {chain members} $chains {
    foreach entry $members {
        set inst [lindex $entry 2]
        lappend sinks [list [lindex $entry 0] [lindex $entry 1] [$inst findITerm SE]]
    }
}

set buffer_master [$db findMaster $scan_enable_buffer]
set level 0
while {[llength $sinks] > $scan_enable_fanout} {
    set drivers {}
    set group_index 0
    foreach group [split_sinks $sinks $scan_enable_fanout] {
        set name "scan_enable_${level}_$group_index"
        set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
        set net [odb::dbNet_create $block $name]
        [$buffer findITerm Y] connect $net
        set x 0
        set y 0
        foreach sink $group {
            [lindex $sink 2] connect $net
            incr x [lindex $sink 0]
            incr y [lindex $sink 1]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - [$buffer_master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        lappend drivers [list $x $y [$buffer findITerm A]]
        incr group_index
    }
    puts "scan: scan_en level $level has $group_index buffers"
    set sinks $drivers
    incr level
}
foreach sink $sinks {
    [lindex $sink 2] connect $enable_net
}
