# CLOCK
# The 1.2 GHz grade times clk at 833 ps through its own copy of the
# constraints. Every setting below differs from the block's for that grade.

# REPAIR
# Setup repair at the clock tree and at global route aims at the global
# route stage margin, so that the routed layout keeps the ground that the
# flow's estimates lose against sign-off.
set setup_margin 10.0

# STAGE MARGINS
# Measured on the grade's own layout and sign-off run (run R26): placement
# ran up to 217.3 ps ahead of sign-off on the endpoints near the worst, and
# the clock tree 94.8 ps, against the block's 194 and 59. Global route needed
# 1.4 ps, so its margin stays the block's 10 ps.
set margin_place_ps 220.0
set margin_cts_ps 95.0

# CLOCK TREE
# The block's 30 ps bound left the tree at 29.5 ps of skew, 73 ps apart at
# the registers as timed with the derates, so the allocator loop and the
# input registers lost most of the difference. A bound of 15 ps gave 12.6 ps
# (62 ps as timed) for 30 ps more insertion, and 5 ps more setup once routed.
set clock_max_skew 15.0               ;# ps

# REGISTER THRESHOLD VOLTAGE
# Synthesis maps most flip-flops to RVT and repair never resizes a register.
# An RVT scan flip-flop takes about 99 ps from clock to output at SS where an
# SLVT one takes 52 to 59 ps, which is most of what the allocator loop lacks
# at 833 ps. Once the tree is built, the registers at either end of a path
# within the block's clock tree margin take SLVT.
set register_slvt_below 60.0          ;# ps of setup slack at SS
set register_slvt_share_limit 25.0    ;# percent of cells, under the 35% cap with room for repair

proc swap_register_vt {} {
    global register_slvt_below register_slvt_share_limit timing_modes synchronizer_first_stage
    set_scene [lindex $timing_modes 0]_slow
    set db [ord::get_db]
    set registers {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max $register_slvt_below] {
        foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
            if {[$pin is_top_level_port]} {
                continue
            }
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {[string match $synchronizer_first_stage [$inst getName]]} {
                continue
            }
            if {[regexp {^(SDF[HL]x[0-9]+)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base]} {
                dict set registers $inst $base
            }
        }
    }
    dict for {inst base} $registers {
        set master [$db findMaster ${base}_ASAP7_75t_SL]
        if {$master eq "NULL" || $master eq ""} {
            error "register threshold voltage: the kit has no ${base}_ASAP7_75t_SL"
        }
        $inst swapMaster $master
    }

    set slvt 0
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        incr total
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    set share [expr {100.0 * $slvt / $total}]
    puts [format "register threshold voltage: %d registers to SLVT, SLVT at %.1f%% of cells" [dict size $registers] $share]
    if {$share > $register_slvt_share_limit} {
        error [format "register threshold voltage: SLVT at %.1f%% of cells, over %.1f%%" $share $register_slvt_share_limit]
    }
}

# PORT BUFFERS
# In run R19 hold repair took two port buffers as delay cells, and the weak
# cell's slew on the wire to the input strip cost their inputs 24 ps of setup
# at SS. Port buffers are therefore kept out of hold repair, which adds its
# own delay cells beside them, and stay free for setup repair. The layout's
# port buffers keep the names that placement gave them.
proc port_buffers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        error "port buffers: none found"
    }
    return $found
}

proc hold_port_buffers {held} {
    set buffers [port_buffers]
    foreach inst $buffers {
        $inst setDoNotTouch $held
    }
    puts "port buffers: [llength $buffers] [expr {$held ? {kept out of} : {free for}}] repair"
}

# INPUT HOLD BUFFERS
# Hold repair at the clock tree fixes an input path by whole delay cells, and
# the ingress inputs came out of it with 40 ps of hold to spare at FF and
# 85 ps less setup at SS. Before the repair at global route, each hold
# buffer on a path from an input port is taken out where every path through
# it keeps the hold margin at every fast scene without it. The repair that
# follows puts back what the routed wires need.
proc trim_input_hold_buffers {} {
    global hold_margin timing_modes
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^hold[0-9]+$} [$inst getName]]} {
            continue
        }
        set starts [get_fanin -to [get_pins [$inst getName]/A] -startpoints_only -flat]
        set from_inputs 1
        foreach start $starts {
            if {![$start is_top_level_port] || [get_property $start direction] ne "input"} {
                set from_inputs 0
                break
            }
        }
        if {$from_inputs && [llength $starts]} {
            lappend candidates [$inst getName]
        }
    }

    set removed {}
    foreach name $candidates {
        set spare ""
        foreach {mode file} $timing_modes {
            set_scene ${mode}_fast
            set slack [get_property [get_pins $name/Y] slack_min]
            set delay [expr {min([get_property [get_pins $name/Y] arrival_min_rise] - [get_property [get_pins $name/A] arrival_min_rise], \
                [get_property [get_pins $name/Y] arrival_min_fall] - [get_property [get_pins $name/A] arrival_min_fall])}]
            set left [expr {$slack - $delay}]
            if {$spare eq "" || $left < $spare} {
                set spare $left
            }
        }
        set_scene [lindex $timing_modes 0]_slow
        if {$spare >= $hold_margin} {
            lappend removed $name
        }
    }
    if {[llength $removed]} {
        remove_buffers {*}$removed
    }
    puts "input hold buffers: [llength $removed] of [llength $candidates] taken out"
}

# POWER GRID
source [file join [file dirname [file normalize [info script]]] grade_1200_grid.tcl]

# STEPS
proc grade_step {name} {
    switch $name {
        floorplan_grid {
            share_m8_with_ground
        }
        cts_before_repair {
            swap_register_vt
        }
        cts_before_hold -
        groute_before_hold {
            hold_port_buffers 1
        }
        groute_before_repair {
            hold_port_buffers 0
            trim_input_hold_buffers
        }
    }
}
