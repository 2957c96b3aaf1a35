# ----------------------------------------------------------------------
# clock_tree.tcl   Designed clk_core trunk and taps of the top
# ----------------------------------------------------------------------

# Sourced by cts.tcl in place of the stock tree when the level sets
# trunk_clock. The SRAM clock pins are already off the net.

set dbu    [$block getDbUnitsPerMicron]
set source [[$block findBTerm $trunk_clock] getNet]

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# New clock buffer at x y (um) on net input; returns its output net
proc clock_buffer {name master x y input} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net   [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    return $net
}

# Wire from a driver net along a path of points, with repeaters at equal
# steps so that no driver reaches further than trunk_max_wire. A net that
# forks into two branches drives twice the step, so its steps are halved.
proc clock_line {name input points forked} {
    global trunk_buffer trunk_max_wire
    set length 0.0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    set limit [expr {$forked ? $trunk_max_wire / 2.0 : $trunk_max_wire}]
    set segments [expr {max(1, int(ceil($length / $limit)))}]
    set net $input
    for {set index 1} {$index < $segments} {incr index} {
        set left [expr {$index * $length / $segments}]
        foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
            lassign $from x0 y0
            lassign $to x1 y1
            set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            if {$left <= $span} { break }
            set left [expr {$left - $span}]
        }
        set share [expr {$span > 0 ? $left / $span : 0.0}]
        set net [clock_buffer ${name}_$index $trunk_buffer \
            [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}] $net]
    }
    return $net
}

# Flip-flop clock pins below a net, through buffers, delay cells and gates
proc branch_flop_pins {net} {
    set pins  {}
    set queue [list $net]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            } elseif {[string match sg13g2_*gcp* $master]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} { lappend queue [[$inst findITerm GCLK] getNet] }
            } elseif {[string match sg13g2_* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend pins [get_pins [iterm_name $iterm]]
            }
        }
    }
    return $pins
}

# ----------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------

set partition_pins {}
set gate_pins      {}
set flop_pins      {}
foreach iterm [$source getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq $partition} {
        lappend partition_pins $iterm
    } elseif {[string match sg13g2_*gcp* [$master getName]]} {
        lappend gate_pins $iterm
    } else {
        lappend flop_pins $iterm
    }
}
puts [format "trunk %s: %d flip-flops, %d clock gates, %d partition pins" \
    $trunk_clock [llength $flop_pins] [llength $gate_pins] [llength $partition_pins]]

# The trunk runs along the middle of the logic band, at the median height
# of the flip-flops
set heights [lsort -real [lmap iterm $flop_pins { um [lindex [iterm_xy $iterm] 1] }]]
set trunk_y [lindex $heights [expr {[llength $heights] / 2}]]

# ----------------------------------------------------------------------
# Feed and trunk
# ----------------------------------------------------------------------

# One node above the centre of each partition, and the nodes above them
# midway between their two children, so that every path from the root
# node to a partition node has the same length and the same cells
set partitions {}
foreach iterm $partition_pins {
    set box [[$iterm getInst] getBBox]
    lappend partitions [list [$iterm getInst] [um [$box xMin]] [um [$box xMax]]]
}
set partitions [lsort -real -index 1 $partitions]
set centres [lmap entry $partitions { expr {([lindex $entry 1] + [lindex $entry 2]) / 2.0} }]

proc node_x {xs} {
    if {[llength $xs] == 1} { return [lindex $xs 0] }
    set half [expr {[llength $xs] / 2}]
    return [expr {([node_x [lrange $xs 0 $half-1]] + [node_x [lrange $xs $half end]]) / 2.0}]
}

# Returns the partition nodes' output nets, west to east
proc trunk_nodes {name input x y xs} {
    global trunk_buffer
    set net [clock_buffer $name $trunk_buffer $x $y $input]
    if {[llength $xs] == 1} { return [list $net] }
    set half [expr {[llength $xs] / 2}]
    set nodes {}
    foreach side {0 1} part [list [lrange $xs 0 $half-1] [lrange $xs $half end]] {
        set child [node_x $part]
        set line [clock_line ${name}${side}_wire $net [list [list $x $y] [list $child $y]] 1]
        lappend nodes {*}[trunk_nodes ${name}${side} $line $child $y $part]
    }
    return $nodes
}

# The feed leaves the port through one buffer and runs down, then along
# the band, to the root node. Root delay goes in at the port later.
set port_box [[$block findBTerm $trunk_clock] getBBox]
set port_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set core [$block getCoreArea]
set root_x [node_x $centres]
foreach iterm [concat $flop_pins $gate_pins $partition_pins] { $iterm disconnect }
set feed [clock_buffer clktrunk_port $trunk_buffer $port_x [expr {min($port_y, [um [$core yMax]] - 5.0)}] $source]
set feed [clock_line clktrunk_feed $feed [list [list $port_x $port_y] [list $port_x $trunk_y] [list $root_x $trunk_y]] 0]
set partition_nets [trunk_nodes clktrunk_node $feed $root_x $trunk_y $centres]

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

# Each partition node feeds two slices, the west and the east half of the
# partition below it. A slice has one tap for its free flip-flops and one
# for its clock gates, whose flip-flops lie a gate stage and a tree later.
set slices {}
foreach entry $partitions net $partition_nets {
    lassign $entry inst west east
    set width [expr {$east - $west}]
    lappend slices [list [expr {$west + $width / 4.0}] $net] [list [expr {$east - $width / 4.0}] $net]
}

proc nearest_slice {iterm} {
    global slices
    set x [um [lindex [iterm_xy $iterm] 0]]
    set best 0
    for {set index 1} {$index < [llength $slices]} {incr index} {
        if {abs([lindex $slices $index 0] - $x) < abs([lindex $slices $best 0] - $x)} { set best $index }
    }
    return $best
}

set members [dict create]
foreach iterm $flop_pins { dict lappend members [list [nearest_slice $iterm] flops] $iterm }
foreach iterm $gate_pins { dict lappend members [list [nearest_slice $iterm] gates] $iterm }

# The partition pins' taps go on their nodes first, so that the branches
# fed from the trunk below count them against the fanout limit
foreach entry $partitions net $partition_nets {
    set inst  [lindex $entry 0]
    set iterm [$inst findITerm $trunk_clock]
    lassign [iterm_xy $iterm] x y
    set label clktap_[regsub -all {[^A-Za-z0-9_]} [$inst getName] _]
    $iterm connect [clock_buffer $label $tap_buffer [um $x] [um $y] $net]
}

set tap_nets {}
set taps {}
foreach key [lsort [dict keys $members]] {
    lassign $key index kind
    lassign [lindex $slices $index] x node
    set name clktap_${index}_$kind
    set net [clock_buffer $name $tap_buffer $x $trunk_y $node]
    foreach iterm [dict get $members $key] { $iterm connect $net }
    lappend tap_nets [$net getName]
    lappend taps [list $name $kind]
    puts [format "tap %s at x %.0f um: %d sinks" $name $x [llength [dict get $members $key]]]
}

# ----------------------------------------------------------------------
# Trees below the taps
# ----------------------------------------------------------------------

# The tree builder buffers each tap net and each gated net on its own,
# and the clocks without a trunk from their ports. It splits the net list
# at blanks, so escaped names go in as they are, not as a Tcl list.
set gated_nets {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_*gcp* [[$inst getMaster] getName]]} { continue }
    set out [[$inst findITerm GCLK] getNet]
    if {$out ne "NULL"} { lappend gated_nets [$out getName] }
}
set other_nets {}
foreach clock_object [all_clocks] {
    set name [get_name $clock_object]
    if {$name eq $trunk_clock} { continue }
    set port [$block findBTerm $name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { continue }
    set registers 0
    foreach iterm [[$port getNet] getITerms] {
        if {[string match sg13g2_* [[[$iterm getInst] getMaster] getName]]} { incr registers }
    }
    if {$registers} { lappend other_nets [[$port getNet] getName] }
}

set_wire_rc -clock -layers $clock_wire_layers
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -clk_nets [join [concat $tap_nets $gated_nets $other_nets] " "] \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -apply_ndr none -dont_use_dummy_load
set_propagated_clock [all_clocks]

# The ECO rounds buffer every clock wire longer than 800 um, which moved
# a gated branch by up to 0.4 ns. Here the same repair at the trunk's
# own limit goes ahead of the balance: it takes the gate wires of the
# link flops that the placer spread over two millimetres.
set test_pins [get_ports {scan_en test_mode}]
unset_case_analysis $test_pins
repair_clock_nets -max_wire_length $trunk_max_wire
set_case_analysis 0 $test_pins
refresh_parasitics

# ----------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------

# A branch is a flip-flop tap or a clock gate, and its arrival is the
# mean over its flip-flops; a partition pin is a branch of its own. A
# branch later than its target is fed from an earlier trunk net through
# a buffer beside it, and every branch then gets delay cells ahead of it
# until it is within the balance tolerance of the target.
proc trunk_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clktrunk_* [$inst getName]]} { lappend nets [[$inst findITerm X] getNet] }
    }
    return $nets
}

proc branch_arrival {iterm pins} {
    if {[llength $pins]} { return [mean_arrival $pins] }
    return [pin_arrival [iterm_name $iterm]]
}

# Drivers left without a load go, up to the first net that still has one
proc prune_unloaded {net} {
    while {![llength [$net getBTerms]]} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads || $driver eq "" || [$driver findITerm A] eq "NULL"} { return }
        set next [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

# Tries the three trunk nets whose driver lies within trunk_max_wire, has
# a load to spare under the kit's fanout limit, and whose estimated
# result, with about 0.15 ns for the new buffer, lies nearest below the
# target, and keeps the best
proc feed_from_trunk {iterm pins target label buffer} {
    global balance_tolerance trunk_max_wire trunk_max_fanout
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set old   [$iterm getNet]
    set offset 0.0
    if {[llength $pins]} { set offset [expr {[mean_arrival $pins] - [pin_arrival [iterm_name $iterm]]}] }
    lassign [iterm_xy $iterm] px py
    set ranked {}
    foreach net [trunk_nets] {
        lassign [net_driver_arrival $net] arrival xy
        lassign $xy dx dy
        if {abs($dx - $px) + abs($dy - $py) > $trunk_max_wire * $dbu} { continue }
        if {[llength [$net getITerms]] > $trunk_max_fanout} { continue }
        set estimate [expr {$arrival + 0.15 + $offset}]
        set miss [expr {$estimate <= $target ? $target - $estimate : 10.0 + $estimate - $target}]
        lappend ranked [list $miss $net]
    }
    $iterm disconnect
    set best ""
    set best_miss 1e9
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 2] {
        set net [lindex $entry 1]
        set tap [clock_buffer $label $buffer [um $px] [um $py] $net]
        $iterm connect $tap
        refresh_parasitics
        set arrival [branch_arrival $iterm $pins]
        set miss [expr {$arrival <= $target + $balance_tolerance ? $target - $arrival : 10.0 + $arrival - $target}]
        if {$miss < $best_miss} {
            set best_miss $miss
            set best $net
        }
        $iterm disconnect
        odb::dbInst_destroy [$block findInst $label]
        odb::dbNet_destroy $tap
    }
    if {$best eq ""} { error "no trunk net within reach of [iterm_name $iterm]" }
    $iterm connect [clock_buffer $label $buffer [um $px] [um $py] $best]
    if {$old ne "NULL"} { prune_unloaded $old }
    refresh_parasitics
    return $best
}

# Delay cells ahead of each branch, one a pass, until each is within the
# tolerance of the target
proc delay_branches {branches target} {
    global delay_cell balance_cell balance_tolerance
    set cells 0
    for {set pass 0} {$pass < 24} {incr pass} {
        set count 0
        foreach entry $branches {
            lassign $entry iterm pins
            set need [expr {$target - [branch_arrival $iterm $pins]}]
            if {$need < $balance_tolerance} { continue }
            set cell [expr {$need > 0.7 ? $delay_cell : $balance_cell}]
            lassign [iterm_xy $iterm] x y
            set label clkbalance_[regsub -all {[^A-Za-z0-9_]} [iterm_name $iterm] _]_$pass
            insert_buffer -buffer_cell $cell -load_pins [get_pins [iterm_name $iterm]] \
                -location [list [um $x] [um $y]] -buffer_name $label -net_name ${label}_net
            incr count
        }
        if {!$count} { break }
        incr cells $count
        refresh_parasitics
    }
    return $cells
}

set branches {}
foreach entry $taps {
    lassign $entry name kind
    set inst [$block findInst $name]
    if {$kind eq "flops"} {
        lappend branches [list [$inst findITerm A] [branch_flop_pins [[$inst findITerm X] getNet]]]
    }
}
set gated_means {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_*gcp* [[$inst getMaster] getName]]} { continue }
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] eq "NULL" || [source_clock [$clock_pin getNet]] ne $trunk_clock} { continue }
    set pins [branch_flop_pins [[$inst findITerm GCLK] getNet]]
    lappend branches [list $clock_pin $pins]
    lappend gated_means [mean_arrival $pins]
}

# The target is the median gated branch: the flip-flop taps lie a gate
# stage and a tree earlier and take delay, and the few gates whose
# flip-flops the placer spread widest are fed from further up the trunk
set gated_means [lsort -real $gated_means]
set target [lindex $gated_means [expr {[llength $gated_means] / 2}]]
set fed 0
foreach entry $branches {
    lassign $entry iterm pins
    set mean [branch_arrival $iterm $pins]
    puts [format "branch %s: %d flip-flops, mean %.3f ns" [iterm_name $iterm] [llength $pins] $mean]
    if {$mean > $target + $balance_tolerance} {
        set label clkfeed_[regsub -all {[^A-Za-z0-9_]} [iterm_name $iterm] _]
        set net [feed_from_trunk $iterm $pins $target $label $tap_buffer]
        puts [format "branch %s: fed from %s, mean %.3f ns" [iterm_name $iterm] [$net getName] [branch_arrival $iterm $pins]]
        incr fed
    }
}
set cells [delay_branches $branches $target]
set means [lmap entry $branches { branch_arrival {*}$entry }]
puts [format "branch balance: target %.3f ns, %d branches, %d fed from the trunk, %d delay cells, means %.3f to %.3f ns" \
    $target [llength $branches] $fed $cells [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]

# ----------------------------------------------------------------------
# Partition and SRAM taps
# ----------------------------------------------------------------------

# Each partition's pin must lead its link flip-flops, the top's registers
# on the far side of its data pins, by the partition's own clk_core
# latency as its slow timing view publishes it, and the four pins must
# arrive together at every corner. Each pin gets a tap buffer beside it on
# its own partition node, so that the four paths from the root node have
# the same cells and wire, and all four take the same delay cells, one
# kind a pass, until the mean of their leads reaches the target. Pins fed
# from the nearest trunk net with their own delay cells had met the
# window at slow and missed it at fast (0.158 ns against 0.15).
set latency      [view_latency $partition_dir/${partition}_slow.lib $trunk_clock]
set latency_fast [view_latency $partition_dir/${partition}_fast.lib $trunk_clock]
proc fast_arrival {pin} {
    return [expr {[get_property $pin arrival_min_rise] / 0.95}]
}
set partition_taps {}
foreach entry $partitions {
    set iterm [[lindex $entry 0] findITerm $trunk_clock]
    set pins  [link_flop_pins [lindex $entry 0]]
    if {![llength $pins]} { error "no link flip-flops found for [[lindex $entry 0] getName]" }
    lappend partition_taps [list $iterm $pins]
}

proc tap_leads {taps} {
    global latency
    set leads {}
    foreach entry $taps {
        lassign $entry iterm pins
        lappend leads [expr {[mean_arrival $pins] - $latency - [pin_arrival [iterm_name $iterm]]}]
    }
    return $leads
}

set tap_cells 0
for {set pass 0} {$pass < 24} {incr pass} {
    set leads [tap_leads $partition_taps]
    set need 0.0
    foreach lead $leads { set need [expr {$need + $lead / [llength $leads]}] }
    if {$need < $balance_tolerance} { break }
    set cell [expr {$need > 0.7 ? $delay_cell : $balance_cell}]
    foreach entry $partition_taps {
        set iterm [lindex $entry 0]
        lassign [iterm_xy $iterm] x y
        set label clkbalance_[regsub -all {[^A-Za-z0-9_]} [iterm_name $iterm] _]_$pass
        insert_buffer -buffer_cell $cell -load_pins [get_pins [iterm_name $iterm]] \
            -location [list [um $x] [um $y]] -buffer_name $label -net_name ${label}_net
    }
    incr tap_cells
    refresh_parasitics
}
set slow_pins {}
set fast_pins {}
foreach entry $partition_taps lead [tap_leads $partition_taps] {
    lassign $entry iterm pins
    set name [iterm_name $iterm]
    set link_fast 0.0
    foreach pin $pins { set link_fast [expr {$link_fast + [fast_arrival $pin]}] }
    set link_fast [expr {$link_fast / [llength $pins]}]
    lappend slow_pins [pin_arrival $name]
    lappend fast_pins [fast_arrival [get_pins $name]]
    puts [format "partition tap %s: %d delay cells, %d link flops; slow: pin %.3f ns, lead to target %+.3f ns; fast: pin %.3f ns, link flops %+.3f ns from the pin plus latency" \
        $name $tap_cells [llength $pins] [pin_arrival $name] $lead [fast_arrival [get_pins $name]] \
        [expr {$link_fast - [fast_arrival [get_pins $name]] - $latency_fast}]]
}
puts [format "partition pin window: slow %.3f ns, fast %.3f ns" \
    [expr {[tcl::mathfunc::max {*}$slow_pins] - [tcl::mathfunc::min {*}$slow_pins]}] \
    [expr {[tcl::mathfunc::max {*}$fast_pins] - [tcl::mathfunc::min {*}$fast_pins]}]]

# The SRAM clock pins of this clock lead its flip-flops' mean by their
# offset, through the early buffer beside each pin
set mean [mean_arrival [flop_clock_pins $trunk_clock]]
foreach entry $early_list {
    lassign $entry iterm net_name offset
    if {$net_name ne [$source getName]} { continue }
    set name [iterm_name $iterm]
    set label clkearly_[regsub -all {[^A-Za-z0-9_]} $name _]
    set net [feed_from_trunk $iterm {} [expr {$mean - $offset}] $label $early_buffer]
    set cells [delay_branches [list [list $iterm {}]] [expr {$mean - $offset}]]
    puts [format "early pin %s: from %s, %d delay cells, arrival %.3f ns, target %.3f ns" \
        $name [$net getName] $cells [pin_arrival $name] [expr {$mean - $offset}]]
}
