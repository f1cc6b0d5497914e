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
# A region in um, "x0 y0 x1 y1", draws that part alone, with the cells
# whose names match HIGHLIGHT picked out.
set region [env_or_default REGION ""]
if {$region eq ""} {
    append view [list save_image -resolution [expr {$height / double($pixels)}] $image]
} else {
    set highlight [env_or_default HIGHLIGHT ""]
    if {$highlight ne ""} {
        append view "\n" {gui::set_display_controls "Nets/*" visible false} "\n"
        append view [list select -type Inst -name $highlight -highlight 0] "\n"
    }
    lassign $region x0 y0 x1 y1
    append view [list save_image -area $region -resolution [expr {($y1 - $y0) / double($pixels)}] $image]
}
gui::show $view false
