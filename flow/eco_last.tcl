# ----------------------------------------------------------------------
# eco_last.tcl   Last clock and slew repairs on the routed partition
# ----------------------------------------------------------------------

source flow/stage.tcl
source flow/clock_tools.tcl
source flow/clock_trim.tcl

set eco_in  $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
lassign $::env(LAST_CLOCK) clock target
read_db $build_dir/$eco_in.odb
read_corner slow
source $platform_dir/setRC.tcl
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set spef [glob $::env(SPEF_DIR)/slow*.spef]
read_spef $spef

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Detours
# ----------------------------------------------------------------------

# The tree builder can give a branch a parent far away while an earlier
# buffer of the same path stands beside it, so the clock crosses the
# distance twice. Such a buffer on the path of a pin later than the earliest
# plus the target is moved to the nearer net, where the latest pin comes
# earlier by that and the earliest stays.
proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance_um {first second} {
    lassign [inst_centre $first] x1 y1
    lassign [inst_centre $second] x2 y2
    return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / $::dbu}]
}

# Buffers and gates from a flip-flop's clock pin to the root, nearest first
proc clock_path_cells {pin} {
    set cells {}
    set iterm [sta::sta_to_db_pin $pin]
    for {set step 0} {$step < 32} {incr step} {
        set driver [net_driver [$iterm getNet]]
        if {$driver eq ""} { break }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            lappend cells $inst
            set iterm [$inst findITerm A]
        } elseif {[string match sg13g2_*lgcp* $master]} {
            lappend cells $inst
            set iterm [$inst findITerm CLK]
        } else {
            break
        }
    }
    return $cells
}

remove_fillers
global_route -start_incremental

set pins [flop_clock_pins $clock]
lassign [arrival_range $pins] low high
puts [format "clock detour %s: range %.3f-%.3f ns (skew %.3f)" $clock $low $high [expr {$high - $low}]]
set far  200.0
set near 50.0
set moved 0
set seen [dict create]
foreach pin $pins {
    if {[midway_arrival $pin] <= $low + $target} { continue }
    set cells [clock_path_cells $pin]
    for {set index 0} {$index + 2 < [llength $cells]} {incr index} {
        set branch [lindex $cells $index]
        set parent [lindex $cells [expr {$index + 1}]]
        if {[dict exists $seen [$branch getName]]} { continue }
        dict set seen [$branch getName] 1
        if {![string match sg13g2_buf_* [[$branch getMaster] getName]]} { continue }
        if {![string match sg13g2_buf_* [[$parent getMaster] getName]]} { continue }
        if {[distance_um $branch $parent] < $far} { continue }
        # The nearest earlier cell on the path that stands beside the
        # branch, below the same clock gate
        set ancestors {}
        foreach cell [lrange $cells [expr {$index + 2}] end] {
            lappend ancestors $cell
            if {[string match sg13g2_*lgcp* [[$cell getMaster] getName]]} { break }
        }
        foreach ancestor $ancestors {
            if {[distance_um $branch $ancestor] > $near} { continue }
            set input  [$branch findITerm A]
            set before [$input getNet]
            set after  [[$ancestor findITerm [expr {[string match sg13g2_*lgcp* [[$ancestor getMaster] getName]] ? "GCLK" : "X"}]] getNet]
            $input disconnect
            $input connect $after
            lassign [arrival_range $pins] new_low new_high
            if {$new_high >= $high || $new_low < $low} {
                $input disconnect
                $input connect $before
                puts [format "clock detour %s: %s to %s refused, range %.3f-%.3f ns" $clock [$branch getName] [$after getName] $new_low $new_high]
            } else {
                incr moved
                puts [format "clock detour %s: %s from %s (%.0f um away) to %s (%.0f um), range %.3f-%.3f ns" $clock \
                    [$branch getName] [$before getName] [distance_um $branch $parent] [$after getName] \
                    [distance_um $branch $ancestor] $new_low $new_high]
                set high $new_high
            }
            break
        }
    }
}
lassign [arrival_range $pins] low high
puts [format "clock detour %s: %d branches moved, range %.3f-%.3f ns (skew %.3f)" $clock $moved $low $high [expr {$high - $low}]]

# ----------------------------------------------------------------------
# Far clock pins
# ----------------------------------------------------------------------

# A flip-flop placed far from its siblings can hang on the end of a long
# wire from the strongest buffer, past the clock pin slew limit. The loads of such a buffer more than 150 um from it move
# to a buf_8 at their centre. The long wire then ends at the buf_8's
# input, and the sign-off bounds the slew at flip-flop clock pins. Halfway
# would often fall on an SRAM.
set count 0
set fixed [dict create]
foreach pin $pins {
    if {[get_property $pin slew_max_rise] <= 0.18} { continue }
    set iterm  [sta::sta_to_db_pin $pin]
    set net    [$iterm getNet]
    set driver [net_driver $net]
    if {$driver eq "" || [dict exists $fixed [$net getName]]} { continue }
    dict set fixed [$net getName] 1
    set source [$driver getInst]
    set far_loads {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load [signal_loads $net] {
        if {[distance_um $source [$load getInst]] <= 150.0} { continue }
        lappend far_loads $load
        lassign [inst_centre [$load getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    if {![llength $far_loads]} {
        puts "far clock pin: [get_full_name $pin] at [format %.3f [get_property $pin slew_max_rise]] ns has no load over 150 um from its driver, left"
        continue
    }
    set x [expr {round($sum_x / [llength $far_loads])}]
    set y [expr {round($sum_y / [llength $far_loads])}]
    set name clkfar_$count
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $net
    [$repeater findITerm X] connect $output
    foreach load $far_loads {
        $load disconnect
        $load connect $output
    }
    puts [format "far clock pin: %s, %d loads of %s moved to %s at %.0f %.0f um" [get_full_name $pin] \
        [llength $far_loads] [$source getName] $name [expr {$x / $dbu}] [expr {$y / $dbu}]]
    incr count
}
puts "far clock pins: $count repeaters"

# ----------------------------------------------------------------------
# Weak drivers of long nets
# ----------------------------------------------------------------------

# The ECO rounds buffer a slew violator at its loads' centre, which does
# not help a driver with no stronger size whose one load is far. A data net whose driver pin
# breaks the slew limit gets a buf_8 beside the driver for all its loads.
set count 0
utl::teeStringBegin
report_check_types -max_slew -violators
set text [utl::teeStringEnd]
foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} { continue }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { continue }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL" || ![$iterm isOutputSignal]} { continue }
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK"} { continue }
    lassign [iterm_xy $iterm] x y
    insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_8 \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name driver_buffer_$count -net_name driver_buffer_${count}_net
    puts "weak driver: $name buffered beside it"
    incr count
}
puts "weak drivers: $count buffers"

# Slow drivers on setup misses
# ----------------------------------------------------------------------

# repair_timing cannot rebuffer some nets of a weak gate with a far load
# (RSZ-0075), and the rounds then leave the path near or past zero. A
# driver with over 0.8 ns of slew at slow on a path within 0.3 ns of
# missing setup gets a buf_8 beside it for all its loads. The margin
# covers the paths that the incremental route moves.
set slow_drivers {}
foreach path [find_timing_paths -path_delay max -group_path_count 100 -slack_max 0.3] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} { continue }
        set name [get_full_name $pin]
        if {[lsearch -exact $slow_drivers $name] >= 0} { continue }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "" || $iterm eq "NULL" || ![$iterm isOutputSignal]} { continue }
        set net [$iterm getNet]
        if {[$net getSigType] eq "CLOCK"} { continue }
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew <= 0.8} { continue }
        lappend slow_drivers $name
        lassign [iterm_xy $iterm] x y
        set index [expr {[llength $slow_drivers] - 1}]
        insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_8 \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name driver_buffer_setup_$index -net_name driver_buffer_setup_${index}_net
        puts [format "slow driver: %s at %.3f ns of slew buffered beside it" $name $slew]
    }
}
puts "slow drivers: [llength $slow_drivers] buffers"
report_worst_slack -max -digits 3
lassign [arrival_range $pins] low high
puts [format "clock %s after the repairs: range %.3f-%.3f ns (skew %.3f)" $clock $low $high [expr {$high - $low}]]

# ----------------------------------------------------------------------
# Root delay
# ----------------------------------------------------------------------

# The tree stage sets the root delay on the placement estimate and the
# global route's trim takes out whole cells, which can leave the mean
# insertion a whole delay step off. Every root cell ahead of the one that
# drives the tree is given the size, among those no wider than it, of the
# combination whose mean flip-flop arrival on the extraction comes nearest
# the target. No cell grows, so none moves.
set insertion [lindex [lsearch -inline -index 0 $clock_targets $clock] 1]
set root_family {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set root_cells [lrange [root_chain $clock] 0 end-1]
set choices {}
foreach inst $root_cells {
    set width [[$inst getMaster] getWidth]
    set fits {}
    foreach name $root_family {
        if {[[[ord::get_db] findMaster $name] getWidth] <= $width} { lappend fits $name }
    }
    lappend choices $fits
}

proc root_search {cells choices pins target} {
    if {![llength $cells]} {
        set mean [mean_arrival $pins]
        return [list [expr {abs($mean - $target)}] $mean {}]
    }
    set inst [lindex $cells 0]
    set old [[$inst getMaster] getName]
    set best {}
    foreach name [lindex $choices 0] {
        $inst swapMaster [[ord::get_db] findMaster $name]
        lassign [root_search [lrange $cells 1 end] [lrange $choices 1 end] $pins $target] error mean rest
        if {![llength $best] || $error < [lindex $best 0] - 0.001} {
            set best [list $error $mean [linsert $rest 0 $name]]
        }
    }
    $inst swapMaster [[ord::get_db] findMaster $old]
    return $best
}

set start [mean_arrival $pins]
lassign [root_search $root_cells $choices $pins $insertion] error mean sizes
foreach inst $root_cells name $sizes {
    set old [[$inst getMaster] getName]
    if {$name eq $old} { continue }
    $inst swapMaster [[ord::get_db] findMaster $name]
    puts [format "root delay %s: %s from %s to %s" $clock [$inst getName] $old $name]
}
lassign [arrival_range $pins] low high
puts [format "root delay %s: mean %.3f ns, target %.3f ns, now %.3f ns, range %.3f-%.3f ns (skew %.3f)" \
    $clock $start $insertion [mean_arrival $pins] $low $high [expr {$high - $low}]]

# New cells only are legalized
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match clkfar_* [$inst getName]] && ![string match driver_buffer_* [$inst getName]]} {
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
