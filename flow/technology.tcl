if {[llength $argv] != 1} {
    puts stderr "usage: tclsh flow/technology.tcl OUTPUT_FOLDER"
    exit 2
}
set output [file normalize [lindex $argv 0]]
file mkdir $output

proc fail {message} {
    puts stderr "technology: $message"
    exit 1
}

proc kit_file {pattern} {
    set found [glob -nocomplain $pattern]
    if {[llength $found] != 1} {
        fail "expected one kit file for $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

# KIT
if {![info exists env(FLOW_HOME)]} {
    fail "FLOW_HOME is not set"
}
set platform [file normalize $env(FLOW_HOME)/platforms/asap7]
set lib_folder $platform/lib/NLDM
if {![file isdirectory $lib_folder]} {
    fail "no ASAP7 platform in $platform"
}

# THRESHOLD FLAVOURS
# Synthesis and repair choose among all three: RVT where there is slack, LVT
# where it is short and SLVT on the latest paths, which must stay under 35% of
# the cells. RVT also holds the clock gate that the RTL instantiates.
set flavours {L R SL}
set flavour_names {L LVT R RVT SL SLVT}

# LIBERTY
# The dates are those of the kit's own Liberty sets. The SRAM has a typical view only.
set liberty_kinds {SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   SEQ_%s_%s_nldm_220123.lib}
foreach {corner kit_corner} {slow SS typical TT fast FF} {
    set liberty($corner) {}
    foreach flavour $flavours {
        foreach kind $liberty_kinds {
            set name [format $kind [dict get $flavour_names $flavour] $kit_corner]
            lappend liberty($corner) [kit_file $lib_folder/asap7sc7p5t_$name]
        }
    }
}
set sram_liberty [kit_file $lib_folder/fakeregfile_128x64.lib]

# LEF AND GDS
set tech_lef [kit_file $platform/lef/asap7_tech_1x_201209.lef]
set cell_lefs {}
set cell_gds {}
foreach flavour $flavours {
    lappend cell_lefs [kit_file $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef]
    lappend cell_gds [kit_file $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds]
}
set sram_lef [kit_file $platform/lef/fakeregfile_128x64.lef]

# CELL NAMES
# Every list below is checked against the cell LEFs, so a name that the kit lacks stops the set-up.
set kit_cells {}
foreach lef $cell_lefs {
    set channel [open $lef]
    foreach line [split [read $channel] \n] {
        if {[regexp {^MACRO\s+(\S+)} $line -> cell]} {
            lappend kit_cells $cell
        }
    }
    close $channel
}

proc cells_matching {patterns} {
    global kit_cells
    set found {}
    foreach pattern $patterns {
        set matched [lsearch -all -inline -glob $kit_cells $pattern]
        if {![llength $matched]} {
            fail "no kit cell matches $pattern"
        }
        lappend found {*}$matched
    }
    return [lsort -unique $found]
}

proc flavoured {bases} {
    global flavours
    set names {}
    foreach base $bases {
        foreach flavour $flavours {
            lappend names ${base}_ASAP7_75t_$flavour
        }
    }
    return [cells_matching $names]
}

# HOLD BUFFERS
# The kit's own hold buffer, kept for hold repair alone. The delay cells
# (HB*xp67) fall under the kit's bar on weak cells and stay barred.
set hold_buffers [cells_matching {BUFx2_ASAP7_75t_R}]

# DONT USE
set dont_use_groups {}
lappend dont_use_groups \
    "Weak cells with crowded pins, barred by the kit to ease routing congestion. Fillers stay free." \
    [lsearch -all -inline -not -regexp [cells_matching {*xp*_ASAP7_75t_* *x1p*_ASAP7_75t_*}] "^FILLER"] \
    "DFFHQx4 and DFFLQx4 have Q and no scan twin, so plain flip-flops must map to DFFHQN, which swaps to SDFH." \
    [flavoured {DFFHQx4 DFFLQx4}] \
    "Falling-edge flip-flops: the design clocks every register on the rising edge." \
    [flavoured {DFFLQNx1 DFFLQNx2 DFFLQNx3}] \
    "The asynchronous set and reset flip-flop has no scan twin, and every reset here is synchronous." \
    [flavoured {DFFASRHQNx1}] \
    "Latches: the design has none, and no chain crosses a clock domain, so no lockup latch is needed." \
    [flavoured {DHLx1 DHLx2 DHLx3 DLLx1 DLLx2 DLLx3}] \
    "Scan flip-flops come only from the layout's swap of DFFHQN, so synthesis never takes their multiplexer for logic." \
    [flavoured {SDFHx1 SDFHx2 SDFHx3 SDFHx4 SDFLx1 SDFLx2 SDFLx3 SDFLx4}] \
    "Clock gates are instantiated only through clock_gate, which uses ICGx1_ASAP7_75t_R. No tool may add or resize one." \
    [lsearch -all -inline -not -exact [cells_matching {ICG*_ASAP7_75t_*}] ICGx1_ASAP7_75t_R]
set dont_use {}
foreach {reason cells} $dont_use_groups {
    lappend dont_use {*}$cells
}

# PHYSICAL CELLS
set tie_high [list [lindex [cells_matching TIEHIx1_ASAP7_75t_L] 0] H]
set tie_low [list [lindex [cells_matching TIELOx1_ASAP7_75t_L] 0] L]
set tap_cell [lindex [cells_matching TAPCELL_ASAP7_75t_L] 0]
set fill_cells [cells_matching {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L
                                DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L
                                FILLERxp5_ASAP7_75t_L}]

# CLOCK TREE
# LVT buffers. SLVT would count against its 35% and leak most, and RVT adds insertion delay.
set clock_buffers [cells_matching {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}]
set clock_root_buffer [lindex [cells_matching BUFx12_ASAP7_75t_L] 0]

# LAYER RC
# The project's table is fitted to the sign-off extraction of a routed run.
# Its via resistances are the platform's, which the extraction uses too.
set rc_table [file normalize [file join [file dirname [info script]] layer_rc.tcl]]
if {![file readable $rc_table]} {
    fail "no layer RC table at $rc_table"
}

# TRACKS
# The kit's track file also covers the bump layer (Pad), which a block does not use.
set tracks_file $output/tracks.tcl
set source [open $platform/openRoad/make_tracks.tcl]
set target [open $tracks_file w]
foreach line [split [read $source] \n] {
    if {[regexp {^make_tracks\s+(M[1-9])\s} $line -> layer]} {
        puts $target $line
    }
}
close $source
close $target

# WRITE THE SET-UP
proc write_list {channel name values} {
    puts $channel "set $name \{"
    foreach value $values {
        puts $channel "    $value"
    }
    puts $channel "\}"
}

set channel [open $output/technology.tcl w]
puts $channel "# KIT"
puts $channel [list set platform_dir $platform]
puts $channel [list set vt_flavours [lmap flavour $flavours {dict get $flavour_names $flavour}]]
puts $channel [list set site asap7sc7p5t]
puts $channel [list set tech_lef $tech_lef]
write_list $channel cell_lefs $cell_lefs
write_list $channel cell_gds $cell_gds
puts $channel [list set sram_lef $sram_lef]
puts $channel [list set sram_liberty $sram_liberty]
puts $channel [list set rc_file $rc_table]
puts $channel [list set tracks_file $tracks_file]
puts $channel ""
puts $channel "# LIBERTY"
write_list $channel slow_liberty $liberty(slow)
write_list $channel typical_liberty $liberty(typical)
write_list $channel fast_liberty $liberty(fast)
puts $channel ""
puts $channel "# LAYERS"
puts $channel [list set signal_layers {M1 M2 M3 M4 M5 M6 M7}]
puts $channel [list set grid_layers {M8 M9}]
puts $channel [list set min_route_layer M2]
puts $channel [list set max_route_layer M7]
puts $channel ""
puts $channel "# DONT USE"
puts $channel "set dont_use {}"
foreach {reason cells} $dont_use_groups {
    puts $channel "# $reason"
    puts $channel "lappend dont_use \\"
    foreach cell [lrange $cells 0 end-1] {
        puts $channel "    $cell \\"
    }
    puts $channel "    [lindex $cells end]"
}
puts $channel ""
puts $channel "# HOLD BUFFERS"
puts $channel "# Delay cells and slow buffers for hold repair alone. Synthesis and timing repair must bar them."
puts $channel [list set hold_buffers $hold_buffers]
puts $channel ""
puts $channel "# PHYSICAL CELLS"
puts $channel [list set tie_high_cell $tie_high]
puts $channel [list set tie_low_cell $tie_low]
puts $channel [list set tap_cell $tap_cell]
puts $channel [list set endcap_cell $tap_cell]
puts $channel [list set fill_cells $fill_cells]
puts $channel ""
puts $channel "# CLOCK TREE"
puts $channel [list set clock_buffers $clock_buffers]
puts $channel [list set clock_root_buffer $clock_root_buffer]
close $channel

puts "technology: wrote $output/technology.tcl ([llength $dont_use] dont-use cells)"
