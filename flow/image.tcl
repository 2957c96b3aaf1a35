# ----------------------------------------------------------------------
# image.tcl   Layout picture of a placed database
# ----------------------------------------------------------------------

source flow/stage.tcl

read_db $::env(IN_DB)

# Cell and macro outlines with the SRAM grids and supply straps; layers
# inside the cells, signal wiring and routing tracks hidden
gui::set_display_controls "Layers/*"            visible false
gui::set_display_controls "Layers/Metal5"       visible true
gui::set_display_controls "Layers/TopMetal1"    visible true
gui::set_display_controls "Nets/Signal"         visible false
gui::set_display_controls "Nets/Clock"          visible false
gui::set_display_controls "Tracks/*"            visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar"      visible true

# The offscreen viewer needs the area given explicitly
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 480 $::env(OUT_PNG)
