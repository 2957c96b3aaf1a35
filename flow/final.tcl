# ----------------------------------------------------------------------
# final.tcl   Metal fill and the hand-off views of the routed level
# ----------------------------------------------------------------------

source flow/stage.tcl

# The routed database, or the ECO round's when ROUTED=5_2_eco
set routed [expr {[info exists ::env(ROUTED)] ? $::env(ROUTED) : "5_route"}]
load_stage $build_dir/$routed.odb

# Metal fill by the platform's density rules, on the level's own layers.
# A partition leaves TopMetal2 to the top, whose straps cross it and whose
# fill would otherwise overlap the partition's own (TM2Fil rules).
set fill_rules $build_dir/fill.json
exec python3 flow/fill_rules.py $platform_dir/fill.json $grid_top_layer $fill_rules
density_fill -rules $fill_rules
global_connect
check_placement -verbose

write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v
