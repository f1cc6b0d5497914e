# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Signals keep M1 to M7, so the grid is M8 and M9 alone. M9 straps run north
# to south over the whole core and reach the rails through single-cut via
# stacks, which leave the signal layers almost free.
# M8 runs parallel to the rails. The grid generator builds no stack close to
# an M8 strap of the stack's own net, and a tie from a rail to a strap above
# it would wall off M3 to M7 along its length. M8 therefore carries only the
# ring, which joins the M9 straps at both ends.
define_pdn_grid -name core_grid -voltage_domains CORE -pins {M9}
add_pdn_ring -grid core_grid -layers {M8 M9} \
    -widths $ring_width -spacings $ring_spacing -core_offsets $ring_offset
add_pdn_stripe -grid core_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M9 -width $m9_strap_width -pitch $m9_strap_pitch \
    -offset [expr {$m9_strap_pitch / 4.0}] -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M9} -max_rows 1 -max_columns 1
# The default via arrays between M8 and M9 break the kit's cut spacing.
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# SRAM GRID
# The SRAM supply pins are horizontal M4 bars. Every M9 strap over a macro
# drops a via stack onto each bar of its net.
define_pdn_grid -name sram_grid -macro -cells $sram_master -voltage_domains CORE \
    -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_connect -grid sram_grid -layers {M4 M9} -max_rows 1 -max_columns 2

pdngen
