set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $setup_file
set_thread_count $threads

set view_step [env_or_default VIEW_STEP abstract]
set view_dir [env_or_default VIEW_DIR $build_dir/views]
set layout_file [env_or_default LAYOUT $pnr_dir/6_final.odb]
set corner_libraries [dict create SS $slow_liberty TT $typical_liberty FF $fast_liberty]
set mode_files [dict create {*}$timing_modes]
if {$view_step ni [concat abstract [dict keys $corner_libraries] [dict keys $mode_files]]} {
    error "VIEW_STEP must be abstract, a corner ([join [dict keys $corner_libraries] {, }]) or a mode ([join [dict keys $mode_files] {, }]), not $view_step"
}
file mkdir $view_dir

proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

proc rect_line {box} {
    return "        RECT [um [lindex $box 0]] [um [lindex $box 1]] [um [lindex $box 2]] [um [lindex $box 3]] ;"
}

# Side of the die that a pin shape touches.
proc pin_edge {box die} {
    lassign $box x0 y0 x1 y1
    lassign $die dx0 dy0 dx1 dy1
    if {$x0 == $dx0} { return west }
    if {$x1 == $dx1} { return east }
    if {$y1 == $dy1} { return north }
    if {$y0 == $dy0} { return south }
    return ""
}

proc box_list {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The writers head each file with their own name. The committed views say
# instead which target and script wrote them.
proc restamp {file opening closing} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set kept [lsearch -all -inline -not -regexp $lines {generated-by:}]
    if {[llength $kept] == [llength $lines]} {
        error "views: $file has no writer's line to replace"
    }
    set channel [open $file w]
    puts $channel [string trimright "$opening Written by make views (flow/views.tcl) from the routed layout. $closing"]
    puts -nonewline $channel [join $kept \n]
    close $channel
}

# Constraint files without their set_driving_cell lines. write_timing_model
# would count the driving cell of the clock port into every arc, and the top
# level adds its own drivers.
proc undriven_constraints {mode file} {
    global view_dir
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
    if {[llength $kept] == [llength $lines]} {
        error "views: $file has no set_driving_cell line to leave out"
    }
    file mkdir $view_dir/work
    set copy $view_dir/work/${mode}_undriven.sdc
    set channel [open $copy w]
    puts -nonewline $channel [join $kept \n]
    close $channel
    return $copy
}

if {$view_step eq "abstract"} {
    # DESIGN
    read_db $layout_file
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [box_list [$block getDieArea]]

    # PINS
    set pins [dict create]
    set strips [dict create]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                set rect [box_list $box]
                lappend shapes $layer $rect
                if {[$bterm getSigType] in {POWER GROUND}} {
                    continue
                }
                set edge [pin_edge $rect $die]
                if {$edge eq ""} {
                    error "views: pin $name lies off the die edge at [lmap value $rect {um $value}]"
                }
                lassign $rect x0 y0 x1 y1
                set depth [dict get [dict create west $x1 east [expr {[lindex $die 2] - $x0}] \
                    north [expr {[lindex $die 3] - $y0}] south $y1] $edge]
                if {![dict exists $strips $layer $edge] || [dict get $strips $layer $edge] < $depth} {
                    dict set strips $layer $edge $depth
                }
            }
        }
        dict set pins $name [list [$bterm getIoType] [$bterm getSigType] $shapes]
    }

    # The ring is where the top level can meet the grid beside the M9 straps
    # that are the supply pins, so its M8 sides join them.
    set strap_extent {}
    foreach name {VDD VSS} {
        if {![dict exists $pins $name]} {
            error "views: the layout has no $name pin"
        }
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ni $grid_layers} {
                    continue
                }
                set layer [[$box getTechLayer] getName]
                if {[$box getWireShapeType] eq "RING"} {
                    if {$layer ne [lindex $grid_layers end]} {
                        set entry [dict get $pins $name]
                        lset entry 2 [concat [lindex $entry 2] [list $layer [box_list $box]]]
                        dict set pins $name $entry
                    }
                } elseif {$layer ne [lindex $grid_layers end]} {
                    lassign [box_list $box] x0 y0 x1 y1
                    if {$strap_extent eq ""} {
                        set strap_extent [list $x0 $y0 $x1 $y1]
                    } else {
                        lassign $strap_extent ex0 ey0 ex1 ey1
                        set strap_extent [list [expr {min($ex0, $x0)}] [expr {min($ey0, $y0)}] \
                            [expr {max($ex1, $x1)}] [expr {max($ey1, $y1)}]]
                    }
                }
            }
        }
    }

    # OBSTRUCTIONS
    # Every signal layer is closed over the die, less the strip at each edge
    # that holds pins on that layer, so the top level reaches the pins from
    # outside and never meets the wires that lead in from them. The keep-out
    # is closed too, so that the top level routes no signal below M6 over it,
    # and the block's own M6 and M7 wires cross it.
    set obstructions {}
    foreach layer $signal_layers {
        lassign $die x0 y0 x1 y1
        if {[dict exists $strips $layer west]} { set x0 [expr {$x0 + [dict get $strips $layer west]}] }
        if {[dict exists $strips $layer east]} { set x1 [expr {$x1 - [dict get $strips $layer east]}] }
        if {[dict exists $strips $layer south]} { set y0 [expr {$y0 + [dict get $strips $layer south]}] }
        if {[dict exists $strips $layer north]} { set y1 [expr {$y1 - [dict get $strips $layer north]}] }
        lappend obstructions $layer [list [list $x0 $y0 $x1 $y1]]
    }
    # The M8 straps carry the supplies between the M9 straps and the rails,
    # and the top level cannot connect to them.
    if {$strap_extent ne ""} {
        lappend obstructions [lindex $grid_layers 0] [list $strap_extent]
    }

    # LEF
    set lef_file $view_dir/$design_top.lef
    set channel [open $lef_file w]
    puts $channel "VERSION 5.8 ;"
    puts $channel "BUSBITCHARS \"\[\]\" ;"
    puts $channel "DIVIDERCHAR \"/\" ;"
    puts $channel "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
    puts $channel "MACRO $design_top"
    puts $channel "  CLASS BLOCK ;"
    puts $channel "  ORIGIN 0 0 ;"
    puts $channel "  FOREIGN $design_top 0 0 ;"
    puts $channel "  SIZE [um [expr {[lindex $die 2] - [lindex $die 0]}]] BY [um [expr {[lindex $die 3] - [lindex $die 1]}]] ;"
    foreach name [lsort -dictionary [dict keys $pins]] {
        lassign [dict get $pins $name] direction use shapes
        puts $channel "  PIN $name"
        puts $channel "    DIRECTION $direction ;"
        puts $channel "    USE $use ;"
        puts $channel "    PORT"
        set last ""
        foreach {layer box} [lsort -stride 2 -index 0 $shapes] {
            if {$layer ne $last} {
                puts $channel "      LAYER $layer ;"
                set last $layer
            }
            puts $channel [rect_line $box]
        }
        puts $channel "    END"
        puts $channel "  END $name"
    }
    puts $channel "  OBS"
    foreach {layer boxes} $obstructions {
        puts $channel "    LAYER $layer ;"
        foreach box $boxes {
            puts $channel [rect_line $box]
        }
    }
    puts $channel "  END"
    puts $channel "END $design_top\n\nEND LIBRARY"
    close $channel
    puts "views: [dict size $pins] pins in $lef_file"

    # NETLIST
    # The logic-only netlist comes from the netlist script, as for the simulations.
    write_verilog -include_pwr_gnd $view_dir/${design_top}_physical.v
} elseif {[dict exists $corner_libraries $view_step]} {
    # One corner a session, because with several loaded the faster models
    # took the slow corner's clock-to-output.
    set corner $view_step
    foreach liberty [concat [dict get $corner_libraries $corner] [list $sram_liberty]] {
        read_liberty $liberty
    }
    read_db $layout_file

    # PARASITICS
    # The kit has one set of extraction rules, so each corner's file holds
    # the same extraction.
    set spef_file $view_dir/${design_top}_$corner.spef
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef_file
    read_spef $spef_file

    # TIMING MODEL
    set ::clock_tree_built 1
    set mode [lindex $timing_modes 0]
    read_sdc [undriven_constraints $mode [dict get $mode_files $mode]]
    set_propagated_clock [all_clocks]
    report_checks -path_delay max -group_path_count 1 -digits 1
    write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $view_dir/${design_top}_$corner.lib
    restamp $view_dir/${design_top}_$corner.lib "/*" "*/"
} else {
    # CONSTRAINTS
    # Each mode as sign-off times it, at the slow corner with its drivers,
    # the port budgets resolved against this layout's clock tree.
    set mode $view_step
    foreach liberty [concat $slow_liberty [list $sram_liberty]] {
        read_liberty $liberty
    }
    read_db $layout_file
    set spef_file $view_dir/${design_top}_SS.spef
    if {![file exists $spef_file]} {
        error "views: $spef_file is missing, so the SS step must run first"
    }
    read_spef $spef_file
    set ::clock_tree_built 1
    read_sdc [dict get $mode_files $mode]
    set_propagated_clock [all_clocks]
    write_sdc -digits 6 $view_dir/${design_top}_$mode.sdc
    restamp $view_dir/${design_top}_$mode.sdc "#" ""
}
