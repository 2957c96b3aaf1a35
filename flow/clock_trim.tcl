# ----------------------------------------------------------------------
# clock_trim.tcl   Clock tree trims on the routed database
# ----------------------------------------------------------------------

# The tree stage sets the root delay and balances the branches on the
# placement estimate of the clock wires. On the partition's routed and
# extracted layout the clk_fe flip-flops arrived 0.30 ns later than that
# estimate (3.004 ns mean against 2.706), the two gated pairer branches
# nearest the root 0.28 ns ahead of the mean, and one register clock pin
# at 157 ps of slew at the typical corner. These procedures correct the
# three on the sign-off command's extraction, inside an ECO round's
# incremental route. Sourced by eco.tcl after clock_tools.tcl.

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
        if {abs($excess - $saved - $step) >= abs($excess - $saved)} { break }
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

# A gate whose earliest flip-flop arrives more than the skew target less
# a margin ahead of the clock's latest gets one buffer ahead of its clock
# pin (about 0.09 ns at the slow corner), beside the gate
proc delay_early_gates {clock skew margin buffer} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    lassign [arrival_range [flop_clock_pins $clock]] low high
    set bound [expr {$high - $skew + $margin}]
    set count 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} { continue }
        set clock_pin [$inst findITerm CLK]
        if {[$clock_pin getNet] eq "NULL" || [source_clock [$clock_pin getNet]] ne $clock} { continue }
        set pins [gate_flop_pins $inst]
        if {![llength $pins]} { continue }
        lassign [arrival_range $pins] first last
        if {$first >= $bound} { continue }
        lassign [iterm_xy $clock_pin] x y
        set label [regsub -all {[^A-Za-z0-9_]} [$inst getName] _]
        insert_buffer -buffer_cell $buffer -load_pins [get_pins [iterm_name $clock_pin]] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name clkskew_$label -net_name clkskew_${label}_net
        incr count
        puts [format "clock trim %s: gate %s, %d flip-flops at %.3f to %.3f ns, under %.3f ns: one %s added" \
            $clock [$inst getName] [llength $pins] $first $last $bound $buffer]
    }
    puts [format "clock trim %s: arrivals %.3f to %.3f ns, skew %.3f ns; %d gates delayed" \
        $clock $low $high [expr {$high - $low}] $count]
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

            # A driver left with no load goes, with its net
            if {[llength [$net getITerms]] == 1} {
                puts "clock relay: [$inst getName] has no load left, removed"
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
            }
        }
    }
    puts "clock relay: $count buffers added"
}

# A clock pin over the bound behind a clock gate: the kit has one size of
# gate, and the top's third round cloned one whose eight flip-flops then
# read 215.87 ps at typical. The gate's net takes a buffer beside the gate
# that drives all its loads.
proc buffer_slow_gate_pins {limit buffer} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set done {}
    set count 0
    foreach clock_object [all_clocks] {
        set clock [get_name $clock_object]
        foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
            set slew [get_property $pin slew_max_rise]
            if {$slew <= $limit} { continue }
            set net [[sta::sta_to_db_pin $pin] getNet]
            if {[lsearch -exact $done [$net getName]] >= 0} { continue }
            set driver [net_driver $net]
            if {$driver eq ""} { continue }
            set inst [$driver getInst]
            if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} { continue }
            lappend done [$net getName]
            lassign [iterm_xy $driver] x y
            set label [regsub -all {[^A-Za-z0-9_]} [$inst getName] _]
            insert_buffer -net [get_nets -of_objects $pin] \
                -buffer_cell $buffer -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name clkslew_$label -net_name clkslew_${label}_net
            incr count
            puts [format "clock slew: %s at %.3f ns behind gate %s: one %s added" [get_full_name $pin] $slew [$inst getName] $buffer]
        }
    }
    puts "clock slew: $count gate nets buffered"
}

# The three steps for clock pins over the bound (ns at the slow corner),
# strongest buffer first
proc repair_clock_pin_slew {limit} {
    strengthen_slow_clock_pins $limit sg13g2_buf_16
    buffer_slow_gate_pins $limit sg13g2_buf_8
    relay_far_clock_sinks $limit 150 sg13g2_buf_8

    # A relay is one more load on its leaf buffer's input net, which took
    # one tree buffer of the partition's fourth round to 9 against the
    # fanout limit of 8
    split_wide_clock_drivers 8
}

# ----------------------------------------------------------------------
# Partition taps
# ----------------------------------------------------------------------

# Delay cells between a partition pin and the tap buffer that drives it,
# pin side first
proc tap_chain {iterm} {
    set chain {}
    set net [$iterm getNet]
    for {set step 0} {$step < 32} {incr step} {
        set driver [net_driver $net]
        if {$driver eq ""} { break }
        set inst [$driver getInst]
        if {![string match clkbalance_* [$inst getName]] || [llength [signal_loads $net]] != 1} { break }
        lappend chain $inst
        set net [[$inst findITerm A] getNet]
    }
    return $chain
}

# Each partition pin is brought toward the extracted mean arrival of the
# partition's link flip-flops less its published latency: delay cells of
# its tap chain go while each brings the pin nearer, or balance cells are
# added at the pin at the chain's own mean step. The clock tree stage set
# the chain on the placement estimate.
proc trim_partition_taps {partition view} {
    global balance_cell balance_tolerance
    set block   [ord::get_db_block]
    set dbu     [$block getDbUnitsPerMicron]
    set latency [view_latency $view clk_core]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $partition} { continue }
        set iterm  [$inst findITerm clk_core]
        set name   [iterm_name $iterm]
        set pins   [link_flop_pins $inst]
        if {![llength $pins]} { error "no link flip-flops found for [$inst getName]" }
        set target [expr {[mean_arrival $pins] - $latency}]
        set excess [expr {[pin_arrival $name] - $target}]
        set chain  [tap_chain $iterm]
        set steps  {}
        foreach cell $chain {
            lappend steps [expr {[pin_arrival [$cell getName]/X] - [pin_arrival [$cell getName]/A]}]
        }
        set removed 0
        set added 0
        if {$excess > $balance_tolerance} {
            foreach cell $chain step $steps {
                if {abs($excess - $step) >= abs($excess)} { break }
                set excess [expr {$excess - $step}]
                remove_buffer $cell
                incr removed
            }
        } elseif {$excess < -$balance_tolerance} {
            set step 0.09
            if {[llength $steps]} { set step [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}] }
            set count [expr {int(round(-$excess / $step))}]
            lassign [iterm_xy $iterm] x y
            set label clkbalance_[regsub -all {[^A-Za-z0-9_]} $name _]_trim
            for {set index 0} {$index < $count} {incr index} {
                insert_buffer -buffer_cell $balance_cell -load_pins [get_pins $name] \
                    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                    -buffer_name ${label}$index -net_name ${label}${index}_net
            }
            set excess [expr {$excess + $count * $step}]
            set added $count
        }
        puts [format "partition tap %s: %d link flops, pin target %.3f ns, %d delay cells removed, %d added, %+.3f ns from target" \
            $name [llength $pins] $target $removed $added $excess]
    }
}
