# ----------------------------------------------------------------------
# final.tcl   Metal fill and the hand-off views of the routed level
# ----------------------------------------------------------------------

source flow/stage.tcl

load_stage $build_dir/5_route.odb

# Metal fill by the platform's density rules
density_fill -rules $platform_dir/fill.json
global_connect
check_placement -verbose

write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v
