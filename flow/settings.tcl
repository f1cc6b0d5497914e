proc env_or_default {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# INPUTS
set design_top fibrolite_xbar
set build_dir [env_or_default BUILD build]
set setup_file [env_or_default SETUP $build_dir/setup/technology.tcl]
set netlist_file [env_or_default NETLIST $build_dir/synth/fibrolite_xbar.v]
set sdc_file [env_or_default SDC constraints/func.sdc]
set shift_sdc_file [env_or_default SDC_SHIFT constraints/shift.sdc]
set pnr_dir $build_dir/pnr
set report_dir $pnr_dir/reports
set threads [expr {min([env_or_default THREADS 8], 8)}]

# FLOORPLAN
set core_utilization 46.0             ;# percent of cell and SRAM area over the core less the keep-out
set die_aspect 1.5                    ;# height over width
set core_margin 1.08                  ;# 20 sites and 4 rows, so rows and tracks stay in step with the die
set outline_sites 3138                ;# core width in sites, fixed at RTL freeze; empty solves it from the netlist
set outline_rows 945                  ;# core height in rows
set keepout_width_share 0.5           ;# south-east keep-out, share of the die width
set keepout_height_share 0.2          ;# and of the die height
set port_count 8

# The SRAM columns stand this far from the west edge of the core. The strip
# holds each port's input register, lookup and write side, and its rows must
# stay wider than 14 um or they get no tap.
set sram_master fakeregfile_128x64
set sram_west_gap 20.0
set sram_halo 2.0
# Macro corners snap to 2.16 um, a whole number of rows (0.27) and of M4 tracks
# (0.048), so the SRAM pins land on track.
set sram_snap 2.16

# The tap checkerboard puts a tap every 50 um in a row, shifted by half
# between neighbouring rows, so every well sees one each 25 um and no cell is
# more than 12.5 um from a tap along either of its wells (the kit allows 30).
set tap_distance 25.0

set pin_horizontal_layer M4
set pin_vertical_layer M5
set north_centre_span 12.0            ;# clk, rst_n and scan_en around the middle of the north edge
set management_pin_share 0.25         ;# east part of the north edge for the management port

# POWER GRID
set rail_width 0.018
set ring_width 0.4                    ;# M8 and M9 ring in the core margin
set ring_spacing 0.1
set ring_offset 0.1
set m9_strap_width 1.7                ;# widest with the 1 um wide-metal spacing to the other net
# A VDD and a VSS strap must both cross every SRAM (8.36 um wide), so the
# pitch of one net stays below the macro width less a strap.
set m9_strap_pitch 5.4
# The edge strap stands in for the pattern's first VSS strap, which pdngen
# leaves out within 1 um of the ring. It is centred between the ring and the
# first VDD strap, and pdngen drops it at 0.5 um or wider.
set m9_edge_strap_width 0.45
set m9_edge_strap_offset 1.55         ;# core edge to its centre
set m8_m9_cut_pitch 0.114
set m8_rail_strap_width 0.23          ;# rails stand 0.27 apart
set m8_bar_strap_width 0.344          ;# SRAM bars stand 0.384 apart
set m8_spacing 0.04
set m8_short_edge_spacing 0.08        ;# to M8 shapes with an edge under 0.12 um, such as stack pads
set sram_via_columns 6                ;# cuts along each SRAM bar under an M9 strap
set sram_cut_pitch 0.078              ;# 46 nm between the 32 nm cuts of V6 and V7, the deck wants 45
set v5_cut_pitch 0.058                ;# 0.034 um between cuts, the deck's least
set rail_end_stack_step 0.9           ;# added M2 to M8 stacks on rails ending at a SRAM halo
set rail_end_stack_reach 5.4          ;# from the rail end, one strap pitch

# SCAN
set scan_chain_count 16
set scan_management_chain 15
set scan_management_clock mgmt_clk
set scan_flop_pattern {^SDF[HL]x}
set synchronizer_first_stage {*first_stage*}
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_L

# PLACEMENT
# Dense clusters keep the allocator loop short. Global routing of the placed
# block still shows no overflow at this density.
set place_density 0.80
set place_seed 1
set port_buffer BUFx4_ASAP7_75t_L
set allocator_loop_cells {^(u_allocator|g_port\\?\[[0-9]+\\?\]\.u_queue)\.}
# Placement ran 194 ps ahead of sign-off on the worst endpoint of the layout the RC table was fitted on, 31 ps on a rerun.
set margin_place_ps 200.0             ;# ps of setup slack, above which no endpoint may fail sign-off

# CHECKS
set check_utilization_below 2.0       ;# points under the target that the placed block may show
set check_utilization_above 8.0       ;# points over it, for repair, port and scan-enable buffers
set check_aspect_tolerance 0.05
set check_centre_tolerance 0.125      ;# share of the width that clk and rst_n may stray from the middle

# TIMING
set timing_modes [list func $sdc_file shift $shift_sdc_file]

# CLOCK TREE
set clock_wire_layer M5               ;# clock wires are estimated on it until routed
set clock_max_skew 30.0               ;# ps, the tree's own and a reserve for routing
set clock_max_sink_slew 60.0          ;# ps, the sign-off limit on clock pins at the typical corner
set sram_tap_radius 60.0              ;# um from an SRAM clock buffer to the tree nets that may feed it
# Drives from which each SRAM clock buffer takes its own. Below BUFx6f a pin's
# 25 fF would come near the 60 ps limit on clock slew at the typical corner.
set sram_clock_buffer_sizes {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set hold_margin 6.0                   ;# ps at every scene; sign-off read up to 3.9 ps less hold than the flow (runs R10, R11)
set setup_margin 0.0
# The estimate after the tree ran up to 59 ps ahead of sign-off on the endpoint closest to failing (run R10).
set margin_cts_ps 60.0                ;# ps, and after the tree

# GLOBAL ROUTE
set clock_route_layers M4-M7          ;# clock nets above the leaves
# A quarter of every layer is kept back for the detailed router. With that
# share the placed block used 18% of its tracks and 26% at most (M4), and
# seven gcell edges ended one track over with free tracks left, so no layer
# gets more.
set route_layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set route_entry_setup_slack -9.0      ;# ps, about 1% of the period, the worst setup slack routed in detail
set route_entry_hold_slack 0.0        ;# ps, and the worst hold slack
# Global route ran 1.4 ps ahead of sign-off on the worst endpoint of that layout, and 3.5 ps behind on a rerun.
set margin_groute_ps 10.0             ;# ps, and at global route

# DETAILED ROUTE
set route_time_limit 3600             ;# s of wall time, after which the router stops with what it has
set sram_access_strip_layer M5
set sram_access_strip {0.012 0.112}   ;# um inside the SRAM pin edge, closed while routing

# GRADE
# A grade of the block, such as the 1.2 GHz part, sets its own values after
# these and may add work where a stage calls grade_step. Without one the
# stages run as released.
proc grade_step {name} {}
set grade_settings [env_or_default GRADE_SETTINGS ""]
if {$grade_settings ne ""} {
    source $grade_settings
}
