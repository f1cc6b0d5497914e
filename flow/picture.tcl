set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $setup_file
set layout [env_or_default LAYOUT $pnr_dir/2_place.def]
set image [env_or_default IMAGE $report_dir/placed.png]
set pixels [env_or_default PIXELS 1200]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
read_def $layout

# The viewer only draws once it is open. Supply wires hide the cells at this
# scale, so they are left out.
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set view {
    gui::fit
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
}
append view [list save_image -resolution [expr {$height / double($pixels)}] $image]
gui::show $view false
