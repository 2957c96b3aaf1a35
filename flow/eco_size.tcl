# ----------------------------------------------------------------------
# eco_size.tcl   Cell upsizing on the last setup misses
# ----------------------------------------------------------------------

source flow/stage.tcl
source flow/clock_tools.tcl

set eco_in  $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
set margin  $::env(SIZE_MARGIN)
read_db $build_dir/$eco_in.odb
read_corner slow
source $platform_dir/setRC.tcl

# The port budgets count from the clock tree's arrivals, as in the ECO
# rounds
set ::env(CORNER) slow
set ::clock_tree_built 1
if {[namespace exists ::clock_arrival]} { set ::clock_arrival::referenced {} }
read_constraints $sdc_func
set_propagated_clock [all_clocks]
read_spef [glob $::env(SPEF_DIR)/slow*.spef]
report_worst_slack -max -digits 3

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------
# Upsizing
# ----------------------------------------------------------------------

# Each cell of a path that ends below the margin takes the next larger
# size of its own kind where that raises the endpoint's slack by 5 ps or
# more, since repair_timing can leave a path of weak gates near zero
# with only a pin swap.
proc larger_size {master} {
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> kind size]} { return "" }
    set best ""
    foreach candidate [lsort -dictionary [lmap m [[lindex [$::db getLibs] 0] getMasters] {$m getName}]] {
        if {![regexp "^${kind}_(\[0-9\]+)\$" $candidate -> other]} { continue }
        if {$other > $size && ($best eq "" || $other < [lindex $best 1])} { set best [list $candidate $other] }
    }
    return [lindex $best 0]
}

proc endpoint_slack {name} {
    return [get_property [get_pins $name] slack_max]
}

remove_fillers
global_route -start_incremental

set resized {}
set tried [dict create]
set paths {}
foreach path [find_timing_paths -path_delay max -group_path_count 20 -slack_max $margin] {
    set names {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} { continue }
        lappend names [get_full_name [get_cells -of_objects $pin]]
    }
    lappend paths [list [get_full_name [get_property $path endpoint]] $names]
}
foreach entry $paths {
    lassign $entry endpoint names
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED" || [dict exists $tried $name]} { continue }
        dict set tried $name 1
        if {[[$inst getMaster] isSequential]} { continue }
        set old    [[$inst getMaster] getName]
        set larger [larger_size $old]
        if {$larger eq ""} { continue }
        set before [endpoint_slack $endpoint]
        if {$before >= $margin} { break }
        $inst swapMaster [$db findMaster $larger]
        set after [endpoint_slack $endpoint]
        if {$after < $before + 0.005} {
            $inst swapMaster [$db findMaster $old]
            continue
        }
        lappend resized $inst
        puts [format "upsize: %s %s to %s, %s %.3f to %.3f ns" $name $old $larger $endpoint $before $after]
    }
}
puts "upsized cells: [llength $resized]"
report_worst_slack -max -digits 3

# Resized cells only are legalized
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized $inst] < 0} {
        lappend held $inst
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement -max_displacement $max_displacement
foreach inst $held { $inst setPlacementStatus PLACED }

# ----------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------

global_route -end_incremental
detailed_route -output_drc $build_dir/${eco_out}_drc.rpt -droute_end_iter 64 -verbose 0
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    detailed_route -output_drc $build_dir/${eco_out}_drc.rpt -droute_end_iter 64 -verbose 0
}
filler_placement $fill_cells
global_connect
check_antennas -report_file $build_dir/${eco_out}_antenna.rpt
write_db $build_dir/$eco_out.odb
