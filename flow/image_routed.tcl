# ----------------------------------------------------------------------
# image_routed.tcl   Layout picture of a routed database
# ----------------------------------------------------------------------

source flow/stage.tcl

read_db $::env(IN_DB)

# Signal wiring on Metal2 to Metal5 over the macro and cell outlines
gui::set_display_controls "Layers/*"             visible false
foreach layer {Metal2 Metal3 Metal4 Metal5} {
    gui::set_display_controls "Layers/$layer"    visible true
}
gui::set_display_controls "Nets/Power"           visible false
gui::set_display_controls "Nets/Ground"          visible false
gui::set_display_controls "Tracks/*"             visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar"       visible true

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width $::env(WIDTH) $::env(OUT_PNG)
