# ----------------------------------------------------------------------
# tap_scan.tcl   Row cuts and halos at the macros, scan flops
# ----------------------------------------------------------------------

source flow/stage.tcl

read_db $build_dir/2_2_macros.odb
read_corner slow

# The kit has no tap or end cap, so rows are only cut around the macros
lassign $row_halo halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $row_min_width

# Where the row cut is narrower than the SRAM halo, a placement blockage
# keeps cells out of the rest of it
set block [ord::get_db_block]
set halo [ord::microns_to_dbu $macro_halo]
if {min($halo_x, $halo_y) < $macro_halo} {
    foreach inst [$block getInsts] {
        if {[lsearch -exact $srams [[$inst getMaster] getName]] < 0} continue
        set box [$inst getBBox]
        odb::dbBlockage_create $block \
            [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    }
}

# Scan flops in place of plain ones; the chains are stitched after placement
set_dft_config -max_chains $scan_chains -clock_mixing no_mix
scan_replace

write_db $build_dir/2_3_tap.odb
