# ----------------------------------------------------------------------
# clock_detour.tcl   Far branches of the top's built tree fed nearer
# ----------------------------------------------------------------------

source flow/stage.tcl
source flow/clock_tools.tcl
source flow/clock_trim.tcl

load_corners $build_dir/4_cts.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layers $clock_wire_layers
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
refresh_parasitics

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance_um {first second} {
    lassign [inst_centre $first] x1 y1
    lassign [inst_centre $second] x2 y2
    return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / $::dbu}]
}

# Buffers, delay cells and the gate or tap on a flip-flop's clock path,
# from the pin up to the root of its branch
proc branch_cells {pin} {
    set cells {}
    set iterm [sta::sta_to_db_pin $pin]
    for {set step 0} {$step < 40} {incr step} {
        set driver [net_driver [$iterm getNet]]
        if {$driver eq ""} { return {} }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        lappend cells $inst
        if {[string match sg13g2_*gcp* $master] || [string match clktap_* [$inst getName]]} { return $cells }
        if {![regexp {^sg13g2_(buf|dlygate)} $master]} { return {} }
        set iterm [$inst findITerm A]
    }
    return {}
}

# Drivers left without a load go, up to the first net that still has one
proc prune_unloaded {net} {
    while {![llength [signal_loads $net]] && ![llength [$net getBTerms]]} {
        set driver [net_driver $net]
        if {$driver eq ""} { return }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} { return }
        set next [[$inst findITerm A] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $inst} { odb::dbInst_destroy [$iterm getInst] }
        }
        puts "clock detour: [$inst getName] has no load left, removed"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

# ----------------------------------------------------------------------
# Far branches
# ----------------------------------------------------------------------

# The tree builder puts a clock gate at the centre of its sinks' box and
# spreads the gate's tree over the whole box, so a few flip-flops far from
# the rest can join a leaf at the other end of it, and the long-wire
# repair then takes their clock back across. The first buffer on such a
# path, from the flip-flop up, whose driver lies more than 200 um away
# while an earlier cell of the same branch stands nearer, is fed from the
# nearest of those cells. Buffers ahead of it then bring its flip-flops
# back to the mean of the branch's other flip-flops.
set far 200.0
set pins [flop_clock_pins $trunk_clock]
lassign [arrival_range $pins] low high
puts [format "clock detour %s: %d flip-flops, mean %.3f ns, range %.3f-%.3f ns (skew %.3f)" \
    $trunk_clock [llength $pins] [mean_arrival $pins] $low $high [expr {$high - $low}]]

# Branch of each flip-flop
set paths {}
set members [dict create]
foreach pin $pins {
    set cells [branch_cells $pin]
    if {![llength $cells]} { continue }
    lappend paths [list $pin $cells]
    dict lappend members [[lindex $cells end] getName] $pin
}

# First far buffer of each path
set moves [dict create]
foreach entry $paths {
    lassign $entry pin cells
    for {set index 0} {$index + 2 < [llength $cells]} {incr index} {
        set cell [lindex $cells $index]
        if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} { continue }
        set parent_distance [distance_um $cell [lindex $cells [expr {$index + 1}]]]
        if {$parent_distance <= $far} { continue }
        set nearest ""
        set nearest_distance $parent_distance
        foreach ancestor [lrange $cells [expr {$index + 2}] end] {
            set distance [distance_um $cell $ancestor]
            if {$distance < $nearest_distance} {
                set nearest $ancestor
                set nearest_distance $distance
            }
        }
        if {$nearest eq ""} { continue }
        if {![dict exists $moves [$cell getName]]} {
            dict set moves [$cell getName] [list $cell [lindex $cells [expr {$index + 1}]] $nearest [lindex $cells end]]
        }
        break
    }
}

# Targets from the arrivals before any move
set plans {}
dict for {name move} $moves {
    lassign $move cell parent nearest root
    set below {}
    foreach entry $paths {
        lassign $entry pin cells
        if {[lsearch -exact $cells $cell] >= 0} { lappend below $pin }
    }
    set others {}
    foreach pin [dict get $members [$root getName]] {
        if {[lsearch -exact $below $pin] < 0} { lappend others $pin }
    }
    if {![llength $others]} { continue }
    lappend plans [list $name [$parent getName] [$nearest getName] [$root getName] $below [mean_arrival $others]]
}

# Moves and delay buffers
set moved 0
set cells_added 0
foreach plan $plans {
    # A move above can leave a later branch without loads
    lassign $plan name parent_name nearest_name root below target
    set cell    [$block findInst $name]
    set parent  [$block findInst $parent_name]
    set nearest [$block findInst $nearest_name]
    if {$cell eq "NULL" || $parent eq "NULL" || $nearest eq "NULL"} { continue }
    set input [$cell findITerm A]
    set old   [$input getNet]
    set from  [$old getName]
    set span  [distance_um $cell $parent]
    set late  [mean_arrival $below]
    set output [expr {[string match sg13g2_*gcp* [[$nearest getMaster] getName]] ? "GCLK" : "X"}]
    $input disconnect
    $input connect [[$nearest findITerm $output] getNet]
    prune_unloaded $old
    refresh_parasitics
    set early [mean_arrival $below]

    lassign [inst_centre $cell] x y
    set label clkdetour_[regsub -all {[^A-Za-z0-9_]} $name _]
    set count 0
    for {set pass 0} {$pass < 24} {incr pass} {
        set need [expr {$target - [mean_arrival $below]}]
        if {$need < $balance_tolerance} { break }
        set master [expr {$need > 0.7 ? $delay_cell : $balance_cell}]
        insert_buffer -buffer_cell $master -load_pins [get_pins $name/A] \
            -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
            -buffer_name ${label}_$pass -net_name ${label}_${pass}_net
        incr count
        refresh_parasitics
    }
    puts [format "clock detour %s: %s from %s (%.0f um away) to %s (%.0f um), %d flip-flops below %s from %.3f ns to %.3f ns, %d buffers to %.3f ns, target %.3f ns" \
        $trunk_clock $name $from $span [$nearest getName] [distance_um $cell $nearest] \
        [llength $below] $root $late $early $count [mean_arrival $below] $target]
    incr moved
    incr cells_added $count
}
lassign [arrival_range $pins] new_low new_high
puts [format "clock detour %s: %d branches moved, %d buffers; mean %.3f ns, range %.3f-%.3f ns (skew %.3f)" \
    $trunk_clock $moved $cells_added [mean_arrival $pins] $new_low $new_high [expr {$new_high - $new_low}]]

# New cells only are legalized
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match clkdetour_* [$inst getName]]} {
        lappend held $inst
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement -max_displacement $max_displacement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose
refresh_parasitics

# Reports
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
clock_tree_summary $build_dir/4_cts_clocks.rpt "detours"
write_db $build_dir/4_cts.odb
