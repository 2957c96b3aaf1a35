# ----------------------------------------------------------------------
# global_place.tcl   Port buffers, tie cells and global placement
# ----------------------------------------------------------------------

source flow/stage.tcl

load_stage $build_dir/2_5_pdn.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# Port buffers and one tie cell per constant load; ports wired straight to
# a partition pin keep their wire, whose net has the port's name
if {[info exists unbuffered_ports]} {
    set_dont_touch [get_nets $unbuffered_ports]
}
buffer_ports -inputs -outputs
repair_tie_fanout -separation 4 sg13g2_tielo/L_LO
repair_tie_fanout -separation 4 sg13g2_tiehi/L_HI

global_placement -density $place_density -timing_driven -routability_driven \
    -pad_left 1 -pad_right 1

write_db $build_dir/3_1_gplace.odb
