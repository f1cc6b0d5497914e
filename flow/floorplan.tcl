set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $setup_file
source $flow_dir/guards.tcl
set_thread_count $threads
file mkdir $report_dir

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
foreach liberty [concat $slow_liberty [list $sram_liberty]] {
    read_liberty $liberty
}
read_verilog $netlist_file
link_design $design_top
read_constraints $sdc_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLIP-FLOPS
source $flow_dir/scan_swap.tcl

# OUTLINE
# The area counts the scan flip-flops, so the utilization is that of the
# netlist as it is placed.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set needed_area [expr {$cell_area / ($core_utilization / 100.0)}]

# With die width w, height a*w and margin m, the core less the keep-out is
#   (w - 2m)(a w - 2m) - (kx w - m)(ky a w - m)
# which is quadratic in w. The larger root is the die width.
set m $core_margin
set a $die_aspect
set kx $keepout_width_share
set ky $keepout_height_share
set qa [expr {$a - $kx * $ky * $a}]
set qb [expr {-2.0 * $m * (1.0 + $a) + $m * ($kx + $ky * $a)}]
set qc [expr {3.0 * $m * $m - $needed_area}]
set die_width [expr {(-$qb + sqrt($qb * $qb - 4.0 * $qa * $qc)) / (2.0 * $qa)}]

foreach library [[ord::get_db] getLibs] {
    set found [$library findSite $site]
    if {$found ne "NULL" && $found ne ""} {
        set site_master $found
    }
}
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set site_count [expr {int(round(($die_width - 2.0 * $m) / $site_width))}]
set row_count [expr {int(round(($a * $die_width - 2.0 * $m) / $row_height))}]
puts [format "outline: %d sites by %d rows solved for %.1f%%" $site_count $row_count $core_utilization]

# From RTL freeze on, the outline is fixed in the settings.
if {$outline_sites ne ""} {
    set site_count $outline_sites
    set row_count $outline_rows
    puts "outline: fixed at $site_count sites by $row_count rows"
}
set core_width [expr {$site_count * $site_width}]
set core_height [expr {$row_count * $row_height}]
set die_width [expr {$core_width + 2.0 * $m}]
set die_height [expr {$core_height + 2.0 * $m}]
set core_left $m
set core_bottom $m
set core_right [expr {$m + $core_width}]
set core_top [expr {$m + $core_height}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $tracks_file

# KEEP-OUT
# The keep-out is cut out of the rows, so it gets neither cells, taps nor
# rails. Its edges snap outward to the site and row grid, and the row that
# sits on its top edge is cut too, since half of its rail would lie inside.
set keepout_left [expr {$core_left + floor(($die_width * (1.0 - $kx) - $core_left) / $site_width) * $site_width}]
set keepout_top [expr {$core_bottom + ceil(($die_height * $ky - $core_bottom) / $row_height) * $row_height}]
set keepout [list $keepout_left 0 $die_width $keepout_top]

foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] > round($keepout_top * $dbu)} {
        continue
    }
    set name [$row getName]
    set row_site [$row getSite]
    set orient [$row getOrient]
    set origin_x [$box xMin]
    set origin_y [$box yMin]
    set kept_sites [expr {int(round(($keepout_left * $dbu - $origin_x) / ($site_width * $dbu)))}]
    # The two rows that share the rail on the keep-out's top edge end two
    # sites short. That rail and its via stacks would otherwise end on the
    # corner of the M2 obstruction, which breaks the end-of-line keep-out rule.
    if {[$box yMax] == round($keepout_top * $dbu) || [$box yMin] == round($keepout_top * $dbu)} {
        incr kept_sites -2
    }
    odb::dbRow_destroy $row
    if {$kept_sites > 0} {
        odb::dbRow_create $block $name $row_site $origin_x $origin_y $orient HORIZONTAL \
            $kept_sites [$row_site getWidth]
    }
}

set keepout_box [lmap value $keepout {expr {int(round($value * $dbu))}}]
odb::dbBlockage_create $block {*}$keepout_box
set lowest_clear_layer [[$tech findLayer M6] getRoutingLevel]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    if {[$layer getRoutingLevel] < $lowest_clear_layer} {
        odb::dbObstruction_create $block $layer {*}$keepout_box
    }
}

# SRAM COLUMNS
# Ports are banded from the north: port p's band is the p-th eighth of the core
# height. Even ports sit in the west column facing west (R0 has the pins on the
# west edge), odd ports in the east column, mirrored to face east. Each macro is
# centred on its band, and the end ones move inward to stay in the core.
set band_height [expr {$core_height / $port_count}]
set column_left [expr {$core_left + round($sram_west_gap / $site_width) * $site_width}]
set sram_width [expr {double([[[ord::get_db] findMaster $sram_master] getWidth]) / $dbu}]
set sram_height [expr {double([[[ord::get_db] findMaster $sram_master] getHeight]) / $dbu}]
set lowest [expr {ceil(($core_bottom + $sram_halo) / $sram_snap) * $sram_snap}]
set highest [expr {floor(($core_top - $sram_halo - $sram_height) / $sram_snap) * $sram_snap}]
set sram_pitch [expr {ceil(($sram_height + 2.0 * $sram_halo) / $sram_snap) * $sram_snap}]

set columns {0 {} 1 {}}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    if {![regexp {^g_port\\?\[([0-9]+)\\?\]\.} [$inst getName] -> port]} {
        error "SRAM [$inst getName] has no port index in its name"
    }
    set centre [expr {$core_top - ($port + 0.5) * $band_height}]
    set y [expr {round(($centre - $sram_height / 2.0) / $sram_snap) * $sram_snap}]
    set y [expr {min(max($y, $lowest), $highest)}]
    dict lappend columns [expr {$port % 2}] [list $port $y $inst]
}

# Macros of one column that come closer than a macro and two halos are pushed
# apart, first southward and then back north from the bottom of the core.
foreach column {0 1} {
    set macros [lsort -integer -index 0 [dict get $columns $column]]
    for {set index 1} {$index < [llength $macros]} {incr index} {
        set above [lindex $macros [expr {$index - 1}] 1]
        lset macros $index 1 [expr {min([lindex $macros $index 1], $above - $sram_pitch)}]
    }
    set last [expr {[llength $macros] - 1}]
    lset macros $last 1 [expr {max([lindex $macros $last 1], $lowest)}]
    for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
        set below [lindex $macros [expr {$index + 1}] 1]
        lset macros $index 1 [expr {max([lindex $macros $index 1], $below + $sram_pitch)}]
    }
    if {[lindex $macros 0 1] > $highest + 0.001} {
        error "the SRAMs of column $column do not fit in the core height"
    }

    set x [expr {$column_left + $column * $sram_width}]
    set orient [expr {$column == 0 ? "R0" : "MY"}]
    foreach macro $macros {
        lassign $macro port y inst
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
    }
}

check_macros

# TAPS
tapcell -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master $endcap_cell \
    -halo_width_x $sram_halo \
    -halo_width_y $sram_halo

# PINS
proc edge_range {edge from to} {
    return [format "%s:%.3f-%.3f" $edge [expr {max($from, 0.0)}] $to]
}

proc ports_matching {pattern} {
    global block
    set names {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return $names
}

set west_band [expr {$die_height / $port_count}]
for {set port 0} {$port < $port_count} {incr port} {
    set top [expr {$die_height - $port * $west_band}]
    set bottom [expr {$top - $west_band}]
    set_io_pin_constraint -pin_names [ports_matching ingress${port}_*] -region [edge_range left $bottom $top]
}

set east_band [expr {($die_height - $keepout_top) / $port_count}]
for {set port 0} {$port < $port_count} {incr port} {
    set top [expr {$die_height - $port * $east_band}]
    set bottom [expr {$top - $east_band}]
    set names [concat [ports_matching egress${port}_*] [ports_matching report${port}_*]]
    set_io_pin_constraint -pin_names $names -region [edge_range right $bottom $top]
}

set middle [expr {$die_width / 2.0}]
set centre_left [expr {$middle - $north_centre_span / 2.0}]
set centre_right [expr {$middle + $north_centre_span / 2.0}]
set_io_pin_constraint -pin_names {clk rst_n scan_en} -region [edge_range top $centre_left $centre_right]

set management_left [expr {$die_width * (1.0 - $management_pin_share)}]
set_io_pin_constraint -pin_names [ports_matching mgmt_*] -region [edge_range top $management_left $die_width]

# Scan pins take one slot each along the north edge, chain 0 at the west.
set slot [expr {$die_width / $scan_chain_count}]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set left [expr {$chain * $slot}]
    set right [expr {$left + $slot}]
    set_io_pin_constraint -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"] -region [edge_range top $left $right]
}

place_pins -hor_layers $pin_horizontal_layer -ver_layers $pin_vertical_layer \
    -exclude [edge_range right 0 $keepout_top] -exclude bottom:*

# POWER GRID
source $flow_dir/pdn.tcl
grade_step floorplan_grid
check_supplies VDD VSS -floorplanning

# OUTPUT
report_design_area
write_db $pnr_dir/1_floorplan.odb
write_def $pnr_dir/1_floorplan.def
