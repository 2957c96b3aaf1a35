# ----------------------------------------------------------------------
# pdn.tcl   Rails, supply straps and SRAM grids
# ----------------------------------------------------------------------

source flow/stage.tcl

read_db $build_dir/2_4_pins.odb

# Global connections, the SRAMs' three supply pins included
add_global_connection -net VDD -pin_pattern {^VDD$}        -power
add_global_connection -net VDD -pin_pattern {^VDD!$}       -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}  -power
add_global_connection -net VSS -pin_pattern {^VSS$}        -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}       -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails joined straight to the TopMetal1 straps, which are the
# partition's supply pins; the top adds TopMetal2 straps across the die
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width \
    -pitch $strap_pitch -spacing $strap_spacing -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
if {$grid_top_layer eq "TopMetal2"} {
    add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width \
        -pitch $tm2_pitch -offset $tm2_offset
    add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}
}

# SRAM grids: Metal5 across the upright Metal4 supply pins, up to the straps
define_pdn_grid -name sram -macro -cells $srams -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width \
    -pitch $sram_strap_pitch -spacing [expr {$sram_strap_pitch / 2 - $sram_strap_width}] \
    -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Hardened partitions: their TopMetal1 supply pins under the TopMetal2 straps
if {[info exists partition]} {
    define_pdn_grid -name partition -macro -cells $partition -voltage_domains CORE
    add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
}

pdngen

write_db $build_dir/2_5_pdn.odb
