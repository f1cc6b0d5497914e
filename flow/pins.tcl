# RELEASE 1.1 PINS
# Every layout since release 1.1 is a drop-in for it, so each signal pin
# takes the layer and box of release 1.1's committed abstract. The pin
# placer works from the netlist and moves pins along their edges whenever
# the netlist changes. The pins move before global placement, so the port
# buffers and the input strip follow them.
set drop_in_abstract views/eco/fibrolite_xbar.lef

proc abstract_pins {file} {
    if {![file exists $file]} {
        error "drop-in pins: $file is missing"
    }
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set pins {}
    set name ""
    foreach line $lines {
        if {[regexp {^  PIN (\S+)$} $line -> name]} {
            set use ""
            set boxes {}
        } elseif {$name eq ""} {
            continue
        } elseif {[regexp {^\s+USE (\S+) ;} $line -> use]} {
        } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
        } elseif {[regexp {^\s+RECT ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;} $line -> x1 y1 x2 y2]} {
            lappend boxes [list $layer $x1 $y1 $x2 $y2]
        } elseif {$line eq "  END $name"} {
            if {$use in {SIGNAL CLOCK}} {
                if {[llength $boxes] != 1} {
                    error "drop-in pins: $name has [llength $boxes] boxes in $file, not one"
                }
                dict set pins $name [lindex $boxes 0]
            }
            set name ""
        }
    }
    if {![dict size $pins]} {
        error "drop-in pins: no signal pin in $file"
    }
    return $pins
}

proc place_drop_in_pins {} {
    global drop_in_abstract
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set pins [abstract_pins $drop_in_abstract]
    set moved 0
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        if {![dict exists $pins $name]} {
            error "drop-in pins: $name is not in $drop_in_abstract"
        }
        lassign [dict get $pins $name] layer_name x1 y1 x2 y2
        set bpins [$bterm getBPins]
        if {[llength $bpins] != 1} {
            error "drop-in pins: $name has [llength $bpins] pins"
        }
        set bpin [lindex $bpins 0]
        foreach box [$bpin getBoxes] {
            odb::dbBox_destroy $box
        }
        odb::dbBox_create $bpin [$tech findLayer $layer_name] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
            [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
        $bpin setPlacementStatus PLACED
        dict unset pins $name
        incr moved
    }
    if {[dict size $pins]} {
        error "drop-in pins: [dict size $pins] pins of $drop_in_abstract are not on the block, first [lindex [dict keys $pins] 0]"
    }
    puts "drop-in pins: $moved pins placed as in $drop_in_abstract"
}
