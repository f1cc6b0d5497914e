# ROUND
# Release 1.1 reads the revision at management address 0x82 through a 2:1
# mux in front of each read_hold flip-flop. The value must equal the patched
# RTL's REVISION, which the stage checks.
set eco_revision 0x0101
set eco_address 0x82
set eco_register {u_mgmt\.read_hold\\?\[([0-9]+)\\?\]}
set eco_address_register {u_mgmt\.read_address\\?\[([0-9]+)\\?\]}
# The mux lies on the monitor's read path into read_hold, which has the least
# setup slack in the block after the ECO. An RVT mux left 4.0 ps at the slow
# corner in the trial of run R16, so it is SLVT.
set eco_mux_cell AO22x1_ASAP7_75t_SL
set eco_decode_cells {low AND4x1_ASAP7_75t_R middle AND3x1_ASAP7_75t_R high NOR2x1_ASAP7_75t_R select AND3x4_ASAP7_75t_R select_n NAND3x2_ASAP7_75t_R}
set eco_fill_reach 4.0                ;# um around the registers where fill makes room for the new cells
set eco_room_factor 3.0               ;# free area over the new cells' area that the reach must give
set eco_clear_layers {M1 M2}         ;# no signal wire on these may cross fill that makes room
set eco_tie_pair_gap 0.5              ;# um, most that a tie-high and tie-low pair may stand apart
set eco_antenna_passes 3
set eco_rounds 3                      ;# repair and route rounds before the stage gives up
set eco_hold_margin 0.0               ;# ps; the stage repairs only what sign-off would fail
set eco_fill_prefix ECO_FILL_
