# ----------------------------------------------------------------------
# abstract.tcl   Partition abstract and timing view for the top
# ----------------------------------------------------------------------

source flow/stage.tcl

load_stage $build_dir/3_place.odb
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Preliminary views from the placed partition, ideal clocks
write_abstract_lef -bloat_occupied_layers $build_dir/$top.lef
write_timing_model -library_name ${top}_slow -cell_name $top $build_dir/${top}_slow.lib
