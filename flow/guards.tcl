# CAPTURED OUTPUT
proc run_captured {script} {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $script} result options]
    set text [sta::redirect_string_end]
    return [list $code $result $options $text]
}

proc and_more {items} {
    if {[llength $items] > 1} {
        return ", and [expr {[llength $items] - 1}] more"
    }
    return ""
}

proc print_head {text count} {
    set lines [split [string trimright $text] \n]
    foreach line [lrange $lines 0 [expr {$count - 1}]] {
        puts $line
    }
    if {[llength $lines] > $count} {
        puts "  ... [expr {[llength $lines] - $count}] more lines"
    }
}

# CONSTRAINT NAMES
# read_sdc drops a constraint whose object list matches nothing and only
# warns, so every warning given while the file is read stops the stage. The
# clean constraints read without one.
proc read_constraints {file} {
    lassign [run_captured {read_sdc $file}] code result options text
    puts -nonewline $text
    if {$code} {
        return -options $options $result
    }
    # The constraints' first arrival query times the design, and the reader
    # of the parasitics then warns of a net whose loads its extraction does
    # not join (STA-3192), as on a layout edited after extraction. That
    # warning is not about the constraints.
    set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $text]
    set warnings [lsearch -all -inline -not -regexp $warnings {^\[WARNING STA-3192\]}]
    if {[llength $warnings]} {
        error "constraint matches nothing: $file, [lindex $warnings 0][and_more $warnings]"
    }
    puts "constraints: $file read without warnings"
}

# UNCONSTRAINED ENDPOINTS
# check_setup returns 1 when it finds nothing. It only prints its findings,
# so they are captured to be shown in the error as well.
proc check_endpoints {} {
    lassign [run_captured {
        check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock
    }] code result options text
    if {$code} {
        puts -nonewline $text
        return -options $options $result
    }
    if {$result == 1 && [string trim $text] eq ""} {
        puts "endpoints: every endpoint and port is constrained"
        return
    }
    print_head $text 40
    set lines [split [string trim $text] \n]
    set first [lsearch -glob $lines {Warning:*}]
    if {$first < 0} {
        error "unconstrained endpoint: check_setup returned $result"
    }
    set finding [string range [lindex $lines $first] 9 end]
    set name [string trim [lindex $lines [expr {$first + 1}]]]
    error "unconstrained endpoint: $finding (first $name)"
}

# MACROS
# The database unit of this kit equals its manufacturing grid, so that test
# only bites on a coarser grid. Macro bottoms are also held to the row grid,
# on which the floorplan's snap puts them.
proc check_macros {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set grid 1
    if {[$tech hasManufacturingGrid]} {
        set grid [$tech getManufacturingGrid]
    }
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

    set faults {}
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![$inst isFixed]} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            lappend faults [format "%s at (%.3f, %.3f) is off the manufacturing grid" $name \
                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
        if {([$box yMin] - [$core yMin]) % $row_height} {
            lappend faults [format "%s bottom at %.3f is off the row grid" $name [expr {double([$box yMin]) / $dbu}]]
        }
    }
    if {![llength $macros]} {
        error "illegal macro: the block holds no macro"
    }

    set obstacles {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend obstacles [list "a placement blockage" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach obstruction [$block getObstructions] {
        set owner [$obstruction getInstance]
        if {$owner ne "NULL" && $owner ne ""} {
            continue
        }
        set box [$obstruction getBBox]
        lappend obstacles [list "an obstruction on [[$box getTechLayer] getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # Macros may abut, so only a shared area counts as an overlap.
    set count [llength $macros]
    for {set first 0} {$first < $count} {incr first} {
        lassign [lindex $macros $first] name x0 y0 x1 y1
        for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
            lassign [lindex $macros $second] other u0 v0 u1 v1
            if {max($x0, $u0) < min($x1, $u1) && max($y0, $v0) < min($y1, $v1)} {
                lappend faults "$name overlaps $other"
            }
        }
        foreach obstacle $obstacles {
            lassign $obstacle kind u0 v0 u1 v1
            if {max($x0, $u0) < min($x1, $u1) && max($y0, $v0) < min($y1, $v1)} {
                lappend faults "$name overlaps $kind"
            }
        }
    }

    if {[llength $faults]} {
        foreach fault $faults {
            puts "macro fault: $fault"
        }
        error "illegal macro: [lindex $faults 0][and_more $faults]"
    }
    puts "macros: $count fixed in the core, on grid and clear of each other and of blockages"
}

# SUPPLIES
# check_power_grid sees only pins that are already on the net, so a supply pin
# left open or tied to the other net is found from the instances first.
proc check_supplies {power ground args} {
    set block [ord::get_db_block]
    foreach {name type} [list $power POWER $ground GROUND] {
        set net [$block findNet $name]
        if {$net eq "NULL" || $net eq ""} {
            error "unconnected supply: the block has no net $name"
        }
        if {[$net getSigType] ne $type} {
            error "unconnected supply: net $name is [$net getSigType], not $type"
        }
    }

    set faults {}
    set pins 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            switch -- [$iterm getSigType] {
                POWER { set wanted $power }
                GROUND { set wanted $ground }
                default { continue }
            }
            incr pins
            set net [$iterm getNet]
            if {$net eq "NULL" || $net eq ""} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on no net, not $wanted"
            } elseif {[$net getName] ne $wanted} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not $wanted"
            }
        }
    }
    if {[llength $faults]} {
        print_head "supply fault: [join $faults "\nsupply fault: "]" 20
        error "unconnected supply: [lindex $faults 0][and_more $faults]"
    }

    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            lappend nets [$net getName]
        }
    }
    foreach name $nets {
        if {[catch {check_power_grid -net $name {*}$args} result] || $result != 1} {
            error "unconnected supply: net $name is not one connected grid ($result)"
        }
    }
    puts "supplies: $pins supply pins on $power and $ground, and [join $nets { and }] each one connected grid"
}
