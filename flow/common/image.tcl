# Layout picture of a stage's database, 700 pixels wide
# Run as: IMAGE_DB=X.odb IMAGE_PNG=X.png QT_QPA_PLATFORM=offscreen openroad -gui -exit flow/common/image.tcl

read_db [file normalize $::env(IMAGE_DB)]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Wires would hide the cells; IMAGE_GRID=1 shows the power grid
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
if {![info exists ::env(IMAGE_GRID)]} {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
}

# Offscreen, the viewer has no size of its own, so the picture needs its area
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 700 [file normalize $::env(IMAGE_PNG)]
