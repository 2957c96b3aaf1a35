# ----------------------------------------------------------------------
# clock_tools.tcl   Clock tree measurement and scheduling procedures
# ----------------------------------------------------------------------

# Clock pins of a clock's flip-flops, kit cells only
proc flop_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match sg13g2_* $cell]} { lappend pins $pin }
    }
    return $pins
}

# Arrivals midway between the early and the late derated edge, as the
# insertion targets and sign-off count them. With slow and fast loaded
# together the early arrival is the fast corner's, so the midway is taken
# from the late one by the SDC's derates (0.95 early, 1.05 late).
set midway_scale [expr {(0.95 + 1.05) / 2.0 / 1.05}]

proc midway_arrival {pin} {
    return [expr {[get_property $pin arrival_max_rise] * $::midway_scale}]
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [midway_arrival $pin]}] }
    return [expr {$total / max(1, [llength $pins])}]
}

proc arrival_range {pins} {
    set low 1e9
    set high -1e9
    foreach pin $pins {
        set arrival [midway_arrival $pin]
        set low  [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
    }
    return [list $low $high]
}

proc pin_arrival {name} {
    return [midway_arrival [get_pins $name]]
}

proc refresh_parasitics {} {
    estimate_parasitics -placement
}

proc iterm_xy {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Internal latency of a hardened partition's clock pin in its timing
# view: the midway of the minimum and maximum clock tree path
proc view_latency {file pin} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin\")" $text]
    set values {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set at [string first $type $text $start]
        if {$start < 0 || ![regexp -start $at {cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value]} {
            error "$file has no $type on $pin"
        }
        lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

# Top-level flip-flops on the far side of a partition's data pins, by
# their clock pins
proc link_flop_pins {inst} {
    set found [dict create]
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin name] in {clk_fe clk_core}} { continue }
        if {[get_property $pin direction] eq "input"} {
            set ends [get_fanin -to $pin -startpoints_only -flat]
        } else {
            set ends [get_fanout -from $pin -endpoints_only -flat]
        }
        foreach end $ends {
            if {[$end is_top_level_port]} { continue }
            set cell [get_cells -of_objects $end]
            if {![string match sg13g2_* [get_property $cell ref_name]]} { continue }
            set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
            if {[llength $clock_pin]} { dict set found [get_full_name $clock_pin] 1 }
        }
    }
    set pins {}
    foreach name [dict keys $found] { lappend pins [get_pins $name] }
    return $pins
}

# ----------------------------------------------------------------------
# Root delay
# ----------------------------------------------------------------------

# Delay cells between the clock port and the tree root until the mean
# arrival over the clock's flip-flops reaches the target. Each new cell
# goes in on the port side: the first, a buffer, drives the root, then
# delay cells for the coarse steps and buffers for the last ones.
proc insert_root_delay {clock target coarse fine} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set port  [$block findBTerm $clock]
    set root  [lindex [[$port getNet] getITerms] 0]
    lassign [iterm_xy $root] x y
    set pins [flop_clock_pins $clock]
    set mean [mean_arrival $pins]
    puts [format "root delay %s: mean flop arrival %.3f ns before" $clock $mean]
    set count 0
    while {$count < 64} {
        set need [expr {$target - $mean}]
        if {$need < 0.06} { break }
        set cell [expr {$count > 0 && $need > 0.70 ? $coarse : $fine}]
        set net [[$port getNet] getName]
        insert_buffer -net $net -buffer_cell $cell -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name clkdelay_${clock}_$count -net_name clkdelay_${clock}_net$count
        incr count
        refresh_parasitics
        set mean [mean_arrival $pins]
        puts [format "root delay %s: %s added, mean %.3f ns" $clock $cell $mean]
    }
    puts [format "root delay %s: %d cells, mean flop arrival %.3f ns, target %.3f ns" $clock $count $mean $target]
    return $mean
}

# ----------------------------------------------------------------------
# Early macro clock pins
# ----------------------------------------------------------------------

# Nets of a clock tree below a source net, through buffers, inverters and
# delay cells only
proc tree_nets {source} {
    set result [list $source]
    set queue  [list $source]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} { continue }
            foreach out [$inst getITerms] {
                if {![$out isOutputSignal]} { continue }
                set next [$out getNet]
                if {$next ne "NULL" && [lsearch -exact $result $next] < 0} {
                    lappend result $next
                    lappend queue $next
                }
            }
        }
    }
    return $result
}

# Clock port above a net, through buffers and clock gates; clock names
# equal their ports' names
proc source_clock {net} {
    for {set step 0} {$step < 64} {incr step} {
        foreach port [$net getBTerms] { return [$port getName] }
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { continue }
            set inst [$iterm getInst]
            foreach pin {A CLK} {
                set input [$inst findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} { set next [$input getNet] }
            }
        }
        if {$next eq ""} { error "no clock port above [$net getName]" }
        set net $next
    }
    error "no clock port above [$net getName]"
}

proc net_driver_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list [pin_arrival [iterm_name $iterm]] [iterm_xy $iterm]] }
    }
    set port [lindex [$net getBTerms] 0]
    set box [$port getBBox]
    return [list 0.0 [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Ranks the tree nets by the arrival that each would give through one
# buffer beside the pin, and times the four best. A pin wired straight
# onto a tree net would slow that net's other sinks. The timing runs on
# the placement estimate, since the new wires have no extraction; with
# extracted arrivals of the tree nets' drivers (net name to ns), each
# candidate is corrected by its driver's extracted less estimated
# arrival, and the target counts in extracted time.
proc place_early_pin {iterm source target buffer {extracted {}}} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set name  [iterm_name $iterm]
    lassign [iterm_xy $iterm] px py
    set reach [expr {700 * $dbu}]
    set ranked {}
    set shift [dict create]
    foreach net [tree_nets $source] {
        lassign [net_driver_arrival $net] arrival xy
        lassign $xy dx dy
        if {abs($dx - $px) + abs($dy - $py) > $reach} { continue }
        set delta 0.0
        if {[dict exists $extracted [$net getName]]} {
            set delta [expr {[dict get $extracted [$net getName]] - $arrival}]
        }
        dict set shift [$net getName] $delta
        lappend ranked [list [expr {abs($arrival + $delta + 0.15 - $target)}] $net buffered]
    }
    set candidates [lrange [lsort -real -index 0 $ranked] 0 3]
    set master [[ord::get_db] findMaster $buffer]
    set best {}
    set best_error 1e9
    foreach candidate $candidates {
        lassign $candidate estimate net style
        if {$style eq "direct"} {
            $iterm connect $net
        } else {
            set inst [odb::dbInst_create $block $master early_probe]
            set wire [odb::dbNet_create $block early_probe_net]
            $inst setLocation $px $py
            $inst setPlacementStatus PLACED
            [$inst findITerm A] connect $net
            [$inst findITerm X] connect $wire
            $iterm connect $wire
        }
        refresh_parasitics
        set error [expr {abs([pin_arrival $name] + [dict get $shift [$net getName]] - $target)}]
        if {$error < $best_error} {
            set best_error $error
            set best [list $net $style]
        }
        $iterm disconnect
        if {$style eq "buffered"} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $wire
        }
    }
    if {$best eq {}} { error "no tree net leads $name by enough to reach [format %.3f $target] ns" }
    lassign $best net style
    if {$style eq "direct"} {
        $iterm connect $net
    } else {
        set label [regsub -all {[^A-Za-z0-9_]} $name _]
        set inst [odb::dbInst_create $block $master clkearly_$label]
        set wire [odb::dbNet_create $block clkearly_${label}_net]
        $inst setLocation $px $py
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $wire
        $iterm connect $wire
    }
    refresh_parasitics
    if {[llength $extracted]} {
        puts [format "early pin %s: %s from %s, arrival %.3f ns estimated, %.3f ns corrected, target %.3f ns" \
            $name $style [$net getName] [pin_arrival $name] [expr {[pin_arrival $name] + [dict get $shift [$net getName]]}] $target]
    } else {
        puts [format "early pin %s: %s from %s, arrival %.3f ns, target %.3f ns" \
            $name $style [$net getName] [pin_arrival $name] $target]
    }
}

# Splits a clock buffer that drives more loads than the fanout limit into
# two of the same cell, each taking the loads on one side of the median
# along the wider spread. With long buffer distances the tree builder can
# leave a root buffer driving a whole level of leaf buffers.
proc split_wide_clock_drivers {limit} {
    set block [ord::get_db_block]
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} { continue }
        set driver ""
        set loads {}
        # Antenna diodes count toward no fanout and stay where they are
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {![string match *antenna* [[[$iterm getInst] getMaster] getName]]} {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || [llength $loads] <= $limit} { continue }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {![string match sg13g2_buf_* [$master getName]]} { continue }
        set input [[$inst findITerm A] getNet]
        set xs [lmap iterm $loads {lindex [iterm_xy $iterm] 0}]
        set ys [lmap iterm $loads {lindex [iterm_xy $iterm] 1}]
        set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
                        ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
        set sorted [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [iterm_xy $iterm] $axis]}]]
        set moved [lrange $sorted [expr {[llength $sorted] / 2}] end]
        set name [$inst getName]_split
        set twin [odb::dbInst_create $block $master $name]
        set twin_net [odb::dbNet_create $block ${name}_net]
        $twin_net setSigType CLOCK
        set sum_x 0
        set sum_y 0
        foreach entry $moved {
            lassign [iterm_xy [lindex $entry 0]] x y
            incr sum_x $x
            incr sum_y $y
        }
        $twin setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
        $twin setPlacementStatus PLACED
        [$twin findITerm A] connect $input
        [$twin findITerm X] connect $twin_net
        foreach entry $moved {
            set iterm [lindex $entry 0]
            $iterm disconnect
            $iterm connect $twin_net
        }
        puts [format "clock split %s: %d loads, %d moved to %s" [$inst getName] [llength $loads] [llength $moved] $name]
        incr count
    }
    return $count
}

# ----------------------------------------------------------------------
# Tree summary
# ----------------------------------------------------------------------

# One line for each clock with an insertion target and one for the tree
# pins: the slowest slew at slow on any clock net's load and the widest
# fanout, antenna diodes left out
proc clock_tree_summary {file label} {
    global clock_targets
    set channel [open $file a]
    foreach target $clock_targets {
        set clock [lindex $target 0]
        set pins [flop_clock_pins $clock]
        lassign [arrival_range $pins] low high
        set first ""
        set last ""
        foreach pin $pins {
            set arrival [midway_arrival $pin]
            if {$arrival == $low} { set first [get_full_name $pin] }
            if {$arrival == $high} { set last [get_full_name $pin] }
        }
        puts $channel [format "%-12s %-8s flops %5d  mean %.3f  min %.3f  max %.3f  skew %.3f ns (slow); first %s, last %s" \
            $label $clock [llength $pins] [mean_arrival $pins] $low $high [expr {$high - $low}] $first $last]
    }
    set worst_slew 0.0
    set worst_pin ""
    set over 0
    set loads_total 0
    set widest 0
    set widest_net ""
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} { continue }
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            if {[string match *antenna* [[[$iterm getInst] getMaster] getName]]} { continue }
            incr loads
            set slew [get_property [get_pins [iterm_name $iterm]] slew_max_rise]
            if {$slew > 0.40} { incr over }
            if {$slew > $worst_slew} {
                set worst_slew $slew
                set worst_pin [iterm_name $iterm]
            }
        }
        incr loads_total $loads
        if {$loads > $widest} {
            set widest $loads
            set widest_net [$net getName]
        }
    }
    puts $channel [format "%-12s tree pins %d: slew max %.3f ns (%s), %d over 0.40 ns; fanout max %d (%s)" \
        $label $loads_total $worst_slew $worst_pin $over $widest $widest_net]

    # The window over the partitions' clock pins, at slow by the midway
    # arrival and at fast by the early arrival without its derate
    global partition
    if {[info exists partition]} {
        set slow {}
        set fast {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] ne $partition} { continue }
            set pin [get_pins [$inst getName]/clk_core]
            lappend slow [midway_arrival $pin]
            lappend fast [expr {[get_property $pin arrival_min_rise] / 0.95}]
        }
        if {[llength $slow]} {
            puts $channel [format "%-12s partition clk_core pins: window %.3f ns at slow (%.3f to %.3f), %.3f ns at fast (%.3f to %.3f)" \
                $label [expr {[tcl::mathfunc::max {*}$slow] - [tcl::mathfunc::min {*}$slow]}] \
                [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] \
                [expr {[tcl::mathfunc::max {*}$fast] - [tcl::mathfunc::min {*}$fast]}] \
                [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast]]
        }
    }
    close $channel
}
