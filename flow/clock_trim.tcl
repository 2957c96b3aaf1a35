# ----------------------------------------------------------------------
# clock_trim.tcl   Clock tree repair on the global route
# ----------------------------------------------------------------------

# The clock tree stage balances the tree on the placement estimate of its
# wires, which draws each wire straight across the SRAMs. These procedures
# correct it on the global route's parasitics, before detailed routing
# (flow/groute.tcl): relays for far sinks, a buffer ahead of early gated
# branches and fewer root delay cells. After routing, the ECO rounds only
# resize clock drivers and swap root delay cells (flow/eco.tcl).

# Input loads of a net, antenna diodes left out
proc signal_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        if {[string match *antenna* [[[$iterm getInst] getMaster] getName]]} { continue }
        lappend loads $iterm
    }
    return $loads
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Buffers and delay cells in a single-load line from a clock port
proc root_chain {clock} {
    set net [[[ord::get_db_block] findBTerm $clock] getNet]
    set chain {}
    for {set step 0} {$step < 64} {incr step} {
        set loads [signal_loads $net]
        if {[llength $loads] != 1} { break }
        set inst [[lindex $loads 0] getInst]
        if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} { break }
        lappend chain $inst
        set net [[$inst findITerm X] getNet]
    }
    return $chain
}

# Takes a buffer out: its loads move to its input net
proc remove_buffer {inst} {
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} { continue }
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# ----------------------------------------------------------------------
# Root delay
# ----------------------------------------------------------------------

# Removes root delay cells until the mean flip-flop arrival comes nearest
# the target. Each cell saves the arrival step from its input to the
# next cell's input. Only cells that drive another delay cell go, from
# the tree end of the line, so that the cell driving the tree root and
# the long wire from the pin stay as routed.
proc trim_root_delay {clock target} {
    set pins   [flop_clock_pins $clock]
    set mean   [mean_arrival $pins]
    set excess [expr {$mean - $target}]
    set chain  [root_chain $clock]
    set removable {}
    for {set index 0} {$index < [llength $chain] - 1} {incr index} {
        set inst [lindex $chain $index]
        set next [lindex $chain [expr {$index + 1}]]
        if {![string match clkdelay_${clock}_* [$inst getName]]} { continue }
        if {![string match clkdelay_${clock}_* [$next getName]]} { continue }
        set step [expr {[pin_arrival [$next getName]/A] - [pin_arrival [$inst getName]/A]}]
        lappend removable [list $inst $step]
    }
    set saved 0.0
    set taken {}
    foreach entry [lreverse $removable] {
        lassign $entry inst step
        if {abs($excess - $saved - $step) >= abs($excess - $saved)} { continue }
        set saved [expr {$saved + $step}]
        lappend taken $inst
    }
    set names {}
    foreach inst $taken {
        lappend names [$inst getName]
        remove_buffer $inst
    }
    puts [format "clock trim %s: mean %.3f ns, target %.3f ns; %d of %d root delay cells removed (%s), %.3f ns saved" \
        $clock $mean $target [llength $taken] [llength $removable] [join $names " "] $saved]
}

# Swaps root delay cells among a family of buffers and delay cells, one
# at a time, while each swap brings the mean flip-flop arrival nearer the
# target. The top's routed and extracted trunk came out slower than the
# placement estimate on which the clock tree stage set its root delay,
# and a whole delay cell is too coarse a step to take back.
proc tune_root_delay {clock target family} {
    set pins  [flop_clock_pins $clock]
    set start [mean_arrival $pins]
    set swaps 0
    while {$swaps < 16} {
        set mean [mean_arrival $pins]
        set best ""
        set best_error [expr {abs($mean - $target)}]
        foreach inst [root_chain $clock] {
            set old [[$inst getMaster] getName]
            if {![string match clkdelay_${clock}_* [$inst getName]] || $old ni $family} { continue }
            foreach name $family {
                if {$name eq $old} { continue }
                $inst swapMaster [[ord::get_db] findMaster $name]
                set error [expr {abs([mean_arrival $pins] - $target)}]
                if {$error < $best_error - 0.005} {
                    set best_error $error
                    set best [list $inst $name]
                }
                $inst swapMaster [[ord::get_db] findMaster $old]
            }
        }
        if {$best eq ""} { break }
        lassign $best inst name
        puts [format "clock trim %s: %s from %s to %s" $clock [$inst getName] [[$inst getMaster] getName] $name]
        $inst swapMaster [[ord::get_db] findMaster $name]
        incr swaps
    }
    puts [format "clock trim %s: mean %.3f ns, target %.3f ns; %d root delay cells swapped, mean %.3f ns" \
        $clock $start $target $swaps [mean_arrival $pins]]
}

# ----------------------------------------------------------------------
# Early gated branches
# ----------------------------------------------------------------------

# Flip-flop clock pins below a clock gate's output
proc gate_flop_pins {gate} {
    set pins {}
    foreach net [tree_nets [[$gate findITerm GCLK] getNet]] {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} { continue }
            if {[string match sg13g2_*gcp* [[[$iterm getInst] getMaster] getName]]} { continue }
            lappend pins [get_pins [iterm_name $iterm]]
        }
    }
    return $pins
}

# A clock gate whose earliest flip-flop arrives more than the skew target
# less a margin ahead of the clock's latest gets one buffer ahead of its
# clock pin (about 0.09 ns at the slow corner), beside it. A gate whose
# latest flip-flop would pass the clock's latest with the buffer's step
# (ns) is left, since it would widen the skew instead. Leaf buffers of
# free flip-flops were tried too: 970 buffers on their parents' nets in
# one pass slowed the whole tree and widened the skew to 0.707 ns.
proc delay_early_gates {clock skew margin buffer {step 0.10}} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    lassign [arrival_range [flop_clock_pins $clock]] low high
    set bound [expr {$high - $skew + $margin}]

    # Every gate is timed before the first buffer goes in, since a new net
    # has no parasitics until the next estimate. The buffers go in through
    # the database, as insert_buffer inside an incremental global route
    # stops on the estimate of its new wires (EST-0104).
    set early {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} { continue }
        set clock_pin [$inst findITerm CLK]
        if {[$clock_pin getNet] eq "NULL" || [source_clock [$clock_pin getNet]] ne $clock} { continue }
        set pins [gate_flop_pins $inst]
        if {![llength $pins]} { continue }
        lassign [arrival_range $pins] first last
        if {$first >= $bound || $last + $step > $high} { continue }
        lappend early [list $inst $clock_pin [llength $pins] $first $last]
    }
    foreach entry $early {
        lassign $entry inst clock_pin count first last
        lassign [iterm_xy $clock_pin] x y
        set label [regsub -all {[^A-Za-z0-9_]} [$inst getName] _]
        set name clkskew_$label
        for {set index 1} {[$block findInst $name] ne "NULL"} {incr index} { set name clkskew_${label}_$index }
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect [$clock_pin getNet]
        [$cell findITerm X] connect $net
        $clock_pin disconnect
        $clock_pin connect $net
        puts [format "clock trim %s: gate %s, %d flip-flops at %.3f to %.3f ns, under %.3f ns: one %s added" \
            $clock [$inst getName] $count $first $last $bound $buffer]
    }
    puts [format "clock trim %s: arrivals %.3f to %.3f ns, skew %.3f ns; %d gates delayed" \
        $clock $low $high [expr {$high - $low}] [llength $early]]
    return [llength $early]
}

# ----------------------------------------------------------------------
# Clock pin slew
# ----------------------------------------------------------------------

# The sign-off bounds clock pin slew at 150 ps at the typical corner. The
# ratio of typical to slow slew on long clock wires was 0.56 to 0.76 (157
# ps against 0.280 ns, 207 ps against 0.272 ns), so the bound at slow is
# 0.18 ns. A driver of such a pin is resized to the strongest buffer.
proc strengthen_slow_clock_pins {limit strong} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $strong]
    set count 0
    foreach clock_object [all_clocks] {
        set clock [get_name $clock_object]
        foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
            set slew [get_property $pin slew_max_rise]
            if {$slew <= $limit} { continue }
            set driver [net_driver [[sta::sta_to_db_pin $pin] getNet]]
            if {$driver eq ""} { continue }
            set inst [$driver getInst]
            set old [[$inst getMaster] getName]
            if {![string match sg13g2_buf_* $old] || $old eq $strong} {
                puts [format "clock trim: %s at %.3f ns, driver %s (%s) left" [get_full_name $pin] $slew [$inst getName] $old]
                continue
            }
            $inst swapMaster $master
            incr count
            puts [format "clock trim: %s at %.3f ns, driver %s from %s to %s" [get_full_name $pin] $slew [$inst getName] $old $strong]
        }
    }
    puts "clock trim: $count clock pin drivers resized"
}

# Sinks grouped so that each lies within the radius (database units) of
# its group's first sink, with each group's centre. One relay at the
# centre of sinks on both sides of the leaf buffer had left them 480 to
# 570 um away.
proc sink_groups {iterms radius} {
    set groups {}
    foreach iterm $iterms {
        lassign [iterm_xy $iterm] x y
        set placed 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lindex $groups $index] seed_x seed_y members
            if {abs($x - $seed_x) + abs($y - $seed_y) <= $radius} {
                lset groups $index [list $seed_x $seed_y [concat $members [list $iterm]]]
                set placed 1
                break
            }
        }
        if {!$placed} { lappend groups [list $x $y [list $iterm]] }
    }
    set result {}
    foreach group $groups {
        set members [lindex $group 2]
        set sum_x 0
        set sum_y 0
        foreach iterm $members {
            lassign [iterm_xy $iterm] x y
            incr sum_x $x
            incr sum_y $y
        }
        lappend result [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $members]
    }
    return $result
}

# A clock pin can stay over the bound behind the strongest buffer when its
# net's sinks lie far apart: the placer drew some flip-flops of a sort
# stage entry 470 um from their leaf buffer. The far sinks then take a
# second buffer of their own, fed from the leaf buffer's input and placed
# at their centre.
proc relay_far_clock_sinks {limit reach buffer} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    set done {}
    set count 0
    foreach clock_object [all_clocks] {
        set clock [get_name $clock_object]
        foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
            if {[get_property $pin slew_max_rise] <= $limit} { continue }
            set net [[sta::sta_to_db_pin $pin] getNet]
            if {[lsearch -exact $done [$net getName]] >= 0} { continue }
            lappend done [$net getName]
            set driver [net_driver $net]
            if {$driver eq ""} { continue }
            set inst [$driver getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { continue }
            lassign [iterm_xy $driver] drive_x drive_y
            set far {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { continue }
                lassign [iterm_xy $iterm] x y
                if {abs($x - $drive_x) + abs($y - $drive_y) > $reach * 1000} { lappend far $iterm }
            }
            if {![llength $far]} { continue }
            set index 0
            foreach group [sink_groups $far [expr {$reach * 500}]] {
                lassign $group centre_x centre_y members
                set name [$inst getName]_relay$index
                set relay [odb::dbInst_create $block $master $name]
                set relay_net [odb::dbNet_create $block ${name}_net]
                $relay_net setSigType CLOCK
                $relay setLocation $centre_x $centre_y
                $relay setPlacementStatus PLACED
                [$relay findITerm A] connect [[$inst findITerm A] getNet]
                [$relay findITerm X] connect $relay_net
                foreach iterm $members {
                    $iterm disconnect
                    $iterm connect $relay_net
                }
                incr index
                incr count
                puts [format "clock relay: %s, %d of its sinks beyond %d um moved to %s" [$inst getName] [llength $members] $reach $name]
            }

            # A driver left with no load goes, with its net and the net's
            # antenna diodes: counted as loads, the diodes had kept 22
            # unloaded buf_16 in the partition
            if {![llength [signal_loads $net]]} {
                puts "clock relay: [$inst getName] has no load left, removed"
                foreach iterm [$net getITerms] {
                    if {[$iterm getInst] ne $inst} { odb::dbInst_destroy [$iterm getInst] }
                }
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
            }
        }
    }
    puts "clock relay: $count buffers added"
}

# A clock gate, which the kit has in one size, whose output net has a load
# over the bound: the net takes a buffer beside the gate for all its loads.
# The top's third round had left eight flip-flops of a gate at 215.87 ps
# at typical, and in the partition the gates of p sort stage entries 1 to
# 7 drive a sg13g2_buf_16 up to 109 um away: entry 3's gate read 0.441 ns
# on the global route and 0.597 ns routed and extracted.
proc buffer_slow_gate_pins {limit buffer} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    set slow {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} { continue }
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} { continue }
        foreach iterm [signal_loads $net] {
            if {[get_property [get_pins [iterm_name $iterm]] slew_max_rise] > $limit} {
                lappend slow $inst
                break
            }
        }
    }
    foreach inst $slow {
        set driver [$inst findITerm GCLK]
        set net [$driver getNet]
        set label clkslew_[regsub -all {[^A-Za-z0-9_]} [$inst getName] _]
        set cell [odb::dbInst_create $block $master $label]
        set output [odb::dbNet_create $block ${label}_net]
        $output setSigType CLOCK
        lassign [iterm_xy $driver] x y
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver} { continue }
            $iterm disconnect
            $iterm connect $output
        }
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $output
        puts "clock slew: gate [$inst getName] takes $label for its loads"
    }
    puts "clock slew: [llength $slow] gate nets buffered"
}

# A tree pin over the bound at the far side of an SRAM from its driver:
# the wire runs round the SRAM's nearer end, and a repeater at the middle
# of that path takes the far loads. Five relay inputs of the partition
# read 0.423 ns at the end of such wires, each behind a sg13g2_buf_16.
proc repeat_round_macros {limit buffer} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $buffer]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
    }
    set groups [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} { continue }
        set driver [net_driver $net]
        if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} { continue }
        lassign [iterm_xy $driver] xd yd
        foreach iterm [signal_loads $net] {
            if {[get_property [get_pins [iterm_name $iterm]] slew_max_rise] <= $limit} { continue }
            lassign [iterm_xy $iterm] xl yl
            foreach box $macros {
                if {max($yd, $yl) < [$box yMin] || min($yd, $yl) > [$box yMax]} { continue }
                if {min($yd, $yl) > [$box yMin] && max($yd, $yl) < [$box yMax]} { continue }
                if {max($xd, $xl) < [$box xMin] || min($xd, $xl) > [$box xMax]} { continue }
                set margin [expr {25 * $dbu}]
                set east [expr {[$box xMax] + $margin}]
                set west [expr {[$box xMin] - $margin}]
                set end [expr {abs($east - $xd) + abs($east - $xl) <= abs($west - $xd) + abs($west - $xl) ? $east : $west}]
                dict lappend groups [list [$net getName] $end [$box yMin] [$box yMax]] $iterm
                break
            }
        }
    }
    set count 0
    dict for {key loads} $groups {
        lassign $key name end low high
        set net [$block findNet $name]
        lassign [iterm_xy [net_driver $net]] xd yd
        set sum_x 0
        set sum_y 0
        foreach iterm $loads {
            lassign [iterm_xy $iterm] x y
            incr sum_x $x
            incr sum_y $y
        }
        set xl [expr {$sum_x / [llength $loads]}]
        set yl [expr {$sum_y / [llength $loads]}]

        # The path: along the driver's row to the SRAM's end, past the SRAM,
        # and along the loads' row; the repeater stands halfway, clear of it
        set legs [list [expr {abs($end - $xd)}] [expr {abs($yl - $yd)}] [expr {abs($xl - $end)}]]
        set half [expr {([lindex $legs 0] + [lindex $legs 1] + [lindex $legs 2]) / 2.0}]
        if {$half <= [lindex $legs 0]} {
            set x [expr {$xd + ($end > $xd ? 1 : -1) * $half}]
            set y $yd
        } elseif {$half <= [lindex $legs 0] + [lindex $legs 1]} {
            set x $end
            set y [expr {$yd + ($yl > $yd ? 1 : -1) * ($half - [lindex $legs 0])}]
        } else {
            set x [expr {$end + ($xl > $end ? 1 : -1) * ($half - [lindex $legs 0] - [lindex $legs 1])}]
            set y $yl
        }
        set label clkrepeat_$count
        set cell [odb::dbInst_create $block $master $label]
        set output [odb::dbNet_create $block ${label}_net]
        $output setSigType CLOCK
        $cell setLocation [expr {round($x)}] [expr {round($y)}]
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $output
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $output
        }
        incr count
        puts [format "clock repeat: %s, %d loads past an SRAM, repeater at %.0f %.0f um" $name [llength $loads] [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
    puts "clock repeat: $count repeaters"
    return $count
}

# ----------------------------------------------------------------------
# Early branches
# ----------------------------------------------------------------------

# Flip-flop clock pins below a clock buffer, through buffers only: an
# empty list if any load below it is not a buffer or a flip-flop of the
# clock (a clock gate or an SRAM)
proc buffer_subtree_pins {inst by_iterm {depth 0}} {
    set pins {}
    foreach iterm [signal_loads [[$inst findITerm X] getNet]] {
        if {[dict exists $by_iterm $iterm]} {
            lappend pins [dict get $by_iterm $iterm]
            continue
        }
        set load [$iterm getInst]
        if {$depth >= 6 || ![string match sg13g2_buf_* [[$load getMaster] getName]]} { return {} }
        set below [buffer_subtree_pins $load $by_iterm [expr {$depth + 1}]]
        if {![llength $below]} { return {} }
        lappend pins {*}$below
    }
    return $pins
}

# On the routed database the tree is only resized. The late end can sit
# behind gates at the far end of a slow wire, which no resize moves, and
# the early end on a few flip-flops of many last-level buffers.
# The buffer driving a flip-flop earlier than the latest pin less the
# target is made one size weaker, then another, while every flip-flop
# below it stays earlier than the latest pin less the margin, and the
# pins it drives keep their slew within the limits: a flip-flop's within
# the clock trim's 0.18 ns (less 5 ps), a buffer input's within 0.30 ns,
# under the groute stage's 0.36 ns repair bound for tree pins. A buffer with a clock
# gate or an SRAM below it is left. Weaker only: it slows the tree's
# earliest pins, and no register moves past the latest one.
proc balance_early_leaves {clock target {margin 0.02} {flop_slew 0.175} {buffer_slew 0.30}} {
    set sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
    set pins [flop_clock_pins $clock]
    set by_iterm [dict create]
    foreach pin $pins { dict set by_iterm [sta::sta_to_db_pin $pin] $pin }
    lassign [arrival_range $pins] low high
    set floor   [expr {$high - $target}]
    set ceiling [expr {$high - $margin}]
    # Drivers of the flip-flops below the floor
    set drivers [dict create]
    foreach pin $pins {
        if {[midway_arrival $pin] >= $floor} { continue }
        set driver [net_driver [[sta::sta_to_db_pin $pin] getNet]]
        if {$driver eq ""} { continue }
        set inst [$driver getInst]
        dict set drivers [$inst getName] $inst
    }
    set resized 0
    dict for {name inst} $drivers {
        set old [[$inst getMaster] getName]
        set below [buffer_subtree_pins $inst $by_iterm]
        if {![llength $below] || $old ni $sizes} {
            puts "clock balance $clock: $name ($old) is not a buffer of the family with only flip-flops below, left"
            continue
        }
        set direct {}
        foreach iterm [signal_loads [[$inst findITerm X] getNet]] {
            if {[dict exists $by_iterm $iterm]} {
                lappend direct [dict get $by_iterm $iterm] $flop_slew
            } else {
                lappend direct [get_pins [[$iterm getInst] getName]/A] $buffer_slew
            }
        }
        lassign [arrival_range $below] first_low first_high
        set kept $old
        foreach size [lrange $sizes [expr {[lsearch $sizes $old] + 1}] end] {
            lassign [arrival_range $below] before_low before_high
            if {$before_low >= $floor} { break }
            $inst swapMaster [[ord::get_db] findMaster $size]
            lassign [arrival_range $below] after_low after_high
            set slew_over ""
            foreach {load limit} $direct {
                set slew [get_property $load slew_max_rise]
                if {$slew > $limit} { set slew_over [format "%s at %.3f ns" [get_full_name $load] $slew] }
            }
            if {$after_high > $ceiling || $slew_over ne "" || $after_low <= $before_low} {
                puts [format "clock balance %s: %s as %s refused: flip-flops %.3f-%.3f ns, ceiling %.3f%s" \
                    $clock $name $size $after_low $after_high $ceiling [expr {$slew_over ne "" ? ", slew $slew_over" : ""}]]
                $inst swapMaster [[ord::get_db] findMaster $kept]
                break
            }
            set kept $size
        }
        if {$kept ne $old} {
            incr resized
            lassign [arrival_range $below] last_low last_high
            puts [format "clock balance %s: %s from %s to %s, %d flip-flops below %.3f-%.3f ns to %.3f-%.3f ns" \
                $clock $name $old $kept [llength $below] $first_low $first_high $last_low $last_high]
        } else {
            puts [format "clock balance %s: %s (%s) left, %d flip-flops below %.3f-%.3f ns" \
                $clock $name $old [llength $below] $first_low $first_high]
        }
    }
    lassign [arrival_range $pins] new_low new_high
    puts [format "clock balance %s: %d of %d buffers made weaker; range %.3f-%.3f ns (skew %.3f) to %.3f-%.3f ns (skew %.3f), target %.3f" \
        $clock $resized [dict size $drivers] $low $high [expr {$high - $low}] $new_low $new_high [expr {$new_high - $new_low}] $target]
}

# The late end's own drivers: a buffer on the clock path of a flip-flop
# later than the earliest pin plus the target is resized one step, then
# another, in whichever direction brings the latest pin earlier, while
# the earliest one stays where it was. Behind a weak gate a larger
# buffer can load the gate more than it speeds the branch, so both
# directions are tried. The root delay line moves every pin alike, and
# is left.
proc clock_path_buffers {pin} {
    set found {}
    set iterm [sta::sta_to_db_pin $pin]
    for {set step 0} {$step < 24} {incr step} {
        set driver [net_driver [$iterm getNet]]
        if {$driver eq ""} { break }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            lappend found $inst
            set iterm [$inst findITerm A]
        } elseif {[string match sg13g2_*lgcp* $master]} {
            set iterm [$inst findITerm CLK]
        } else {
            break
        }
    }
    return $found
}

proc balance_late_branches {clock target {margin 0.002}} {
    set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set pins [flop_clock_pins $clock]
    lassign [arrival_range $pins] low high
    set start_high $high
    set candidates [dict create]
    foreach pin $pins {
        if {[midway_arrival $pin] <= $low + $target} { continue }
        foreach inst [clock_path_buffers $pin] {
            if {[string match clkdelay_* [$inst getName]]} { continue }
            if {[[$inst getMaster] getName] in $sizes} { dict set candidates [$inst getName] $inst }
        }
    }
    set resized 0
    dict for {name inst} $candidates {
        set old [[$inst getMaster] getName]
        set kept $old
        foreach direction {1 -1} {
            while {1} {
                set index [expr {[lsearch $sizes $kept] + $direction}]
                if {$index < 0 || $index >= [llength $sizes]} { break }
                set size [lindex $sizes $index]
                $inst swapMaster [[ord::get_db] findMaster $size]
                lassign [arrival_range $pins] new_low new_high
                if {$new_high >= $high - $margin || $new_low < $low - $margin} {
                    $inst swapMaster [[ord::get_db] findMaster $kept]
                    break
                }
                set kept $size
                set high $new_high
            }
            if {$kept ne $old} { break }
        }
        if {$kept ne $old} {
            incr resized
            puts [format "clock balance %s: %s from %s to %s, latest pin %.3f ns" $clock $name $old $kept $high]
        }
    }
    lassign [arrival_range $pins] new_low new_high
    puts [format "clock balance %s: %d of %d late-path buffers resized; latest pin %.3f to %.3f ns, range %.3f-%.3f ns (skew %.3f)" \
        $clock $resized [dict size $candidates] $start_high $new_high $new_low $new_high [expr {$new_high - $new_low}]]
}
