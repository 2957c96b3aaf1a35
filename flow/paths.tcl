# ----------------------------------------------------------------------
# paths.tcl   Kit and platform views by corner
# ----------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef     $platform_dir/lef/sg13g2_tech.lef
set cell_lef     $platform_dir/lef/sg13g2_stdcell.lef
set srams        {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist}

# Corner names as the kit's Liberty files end
array set cell_corner {
    slow  slow_1p08V_125C
    typ   typ_1p20V_25C
    fast  fast_1p32V_m40C
}
array set sram_corner {
    slow  slow_1p08V_125C
    typ   typ_1p20V_25C
    fast  fast_1p32V_m55C
}

proc cell_liberty {corner} {
    global platform_dir cell_corner
    return [list $platform_dir/lib/sg13g2_stdcell_$cell_corner($corner).lib]
}

proc sram_liberty {corner} {
    global sram_dir sram_corner srams
    set files {}
    foreach name $srams { lappend files $sram_dir/lib/${name}_$sram_corner($corner).lib }
    return $files
}

proc sram_lefs {} {
    global sram_dir srams
    set files {}
    foreach name $srams { lappend files $sram_dir/lef/$name.lef }
    return $files
}
