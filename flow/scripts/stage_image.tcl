set stage $::env(FLOW_STAGE)
read_db $::env(FLOW_BUILD)/$stage.odb

# Without an explicit area the image writer fails on this layout, so the die is given.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDefUnits]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
set width 1600
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
save_image -area $area -width $width [file normalize $::env(FLOW_BUILD)/$stage.png]
