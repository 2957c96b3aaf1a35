# ----------------------------------------------------------------------
# abstract.tcl   Partition abstract and timing view of one corner
# ----------------------------------------------------------------------

source flow/stage.tcl

set corner $::env(CORNER)
read_db $build_dir/3_place.odb
read_corner $corner
read_constraints $sdc_func
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# An ideal clock pin, or the view counts the driver into every arc
set_drive 0 [get_ports {clk_fe clk_core}]

# Preliminary views from the placed partition, with ideal clocks
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$top.lef
}
write_timing_model -library_name ${top}_$corner -cell_name $top $build_dir/${top}_$corner.lib
