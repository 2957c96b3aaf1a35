# ----------------------------------------------------------------------
# clock_report.tcl   Clock arrivals and tree slews, one corner and mode
# ----------------------------------------------------------------------

source flow/paths.tcl
sta::set_thread_count 1

set level    $::env(CLOCK_LEVEL)
set corner   $::env(CLOCK_CORNER)
set netlists $::env(CLOCK_NETLISTS)
set spefs    $::env(CLOCK_SPEFS)
set sdc      $::env(CLOCK_SDC)
set out      [open $::env(CLOCK_OUT) w]

proc emit {args} { puts $::out [join $args \t] }
proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }

# ----------------------------------------------------------------------
# Netlist, Liberty and parasitics
# ----------------------------------------------------------------------

foreach file [concat [cell_liberty $corner] [sram_liberty $corner]] { read_liberty $file }
foreach file $netlists { read_verilog $file }
link_design $level

# Each entry is {instance file}; the top's own SPEF has an empty instance.
# The divider is taken from each file, since the extractor may not use '/'.
proc read_parasitics {} {
    foreach entry $::spefs {
        lassign $entry instance file
        set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
        sta::set_path_divider $divider
        if {$instance eq ""} {
            read_spef $file
        } else {
            read_spef -path $instance $file
        }
        sta::set_path_divider /
    }
}
read_parasitics

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# Record each clock-path slew limit as the SDC sets it, so that the limit
# is never restated here
set slew_limits {}
rename set_max_transition clock_report_set_max_transition
proc set_max_transition {args} {
    set objects [lindex $args end]
    set value ""
    foreach word [lrange $args 0 end-1] {
        if {![string match -* $word]} { set value $word }
    }
    if {"-clock_path" in $args} {
        foreach clock [get_clocks -quiet $objects] {
            set name [get_name $clock]
            if {![dict exists $::slew_limits $name] || $value < [dict get $::slew_limits $name]} {
                dict set ::slew_limits $name $value
            }
        }
    }
    uplevel 1 [list clock_report_set_max_transition {*}$args]
}

set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
}
dict for {name value} $slew_limits { emit limit $name $value }

# Loads that the constraints set after the parasitics were read are timed
# wrongly until the SPEF files are read again
read_parasitics

# Drivers that the SPEF left without parasitics, to be matched against the
# clock trees below
set unannotated {}
if {[llength $spefs]} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    foreach line [split [sta::redirect_string_end] \n] {
        set name [string trim $line]
        if {$name ne "" && ![string match "Found *" $name]} { dict set unannotated $name 1 }
    }
}

# ----------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------

sta::worst_slack_cmd max

set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] { dict set register_pins [get_full_name $pin] 1 }

proc pin_kind {pin} {
    if {[$pin is_top_level_port]} { return port }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory]} { return sram }
    if {[dict exists $::register_pins [get_full_name $pin]]} { return flop }
    return cell
}

proc cell_name {pin} {
    if {[$pin is_top_level_port]} { return port }
    return [get_property [get_cells -of_objects $pin] ref_name]
}

# Active edge of a sink: the edge that launches its outputs
proc active_edge {pin} {
    set edge ""
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
        set arc [$edges next]
        if {[$arc role] eq "Reg Clk to Q"} {
            set edge [[lindex [$arc timing_arcs] 0] from_edge_name]
            break
        }
    }
    $edges finish
    return $edge
}

# Arrival of one clock's edge at a pin, midway between early and late,
# counted from the source edge that caused it
proc arrival {pin clock edge} {
    set times {}
    foreach side {min max} {
        set paths [[lindex [$pin vertices] end] path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name mark]} continue
            if {$name ne $clock} continue
            set source [expr {$mark eq "^" ? "rise" : "fall"}]
            lappend times [expr {[$path arrival] - [[sta::find_clock $clock] time $source]}]
        }
        $paths finish
    }
    if {![llength $times]} { return "" }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# Pins of one clock's tree, from its sources through wires and
# combinational arcs (buffers, inverters, gates, muxes) to the sinks
proc tree_pins {clock} {
    set seen {}
    set queue [get_property $clock sources]
    foreach pin $queue { dict set seen [get_full_name $pin] $pin }
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set pin [lindex $queue $index]
        foreach vertex [$pin vertices] {
            set edges [$vertex out_edge_iterator]
            while {[$edges has_next]} {
                set edge [$edges next]
                if {[$edge role] ni {wire combinational}} continue
                set next [$edge to_pin]
                if {![sta::is_clock $next]} continue
                set name [get_full_name $next]
                if {[dict exists $seen $name]} continue
                dict set seen $name $next
                if {[pin_kind $next] in {flop sram}} continue
                lappend queue $next
            }
            $edges finish
        }
    }
    return [dict values $seen]
}

foreach clock [all_clocks] {
    if {[get_property $clock is_virtual]} continue
    set name [get_name $clock]
    foreach pin [tree_pins $clock] {
        set kind [pin_kind $pin]
        set slew [get_property $pin slew_max]
        emit tree $name [get_full_name $pin] $kind [cell_name $pin] $slew
        if {[dict exists $unannotated [get_full_name $pin]]} { emit unannotated $name [get_full_name $pin] }
        if {$kind ni {flop sram}} continue
        set edge [active_edge $pin]
        if {$edge eq ""} { set edge rise }
        set time [arrival $pin $name $edge]
        if {$time eq ""} continue
        emit sink $name [get_full_name $pin] $kind [ns $time]
    }
}

# ----------------------------------------------------------------------
# Partition pins
# ----------------------------------------------------------------------

# The driver of each partition clock pin gives the point that the
# partition's insertion counts from. The partition alone counts from its
# own ports.
proc net_driver {pin} {
    set net [get_nets -of_objects $pin]
    set pins [$net connected_pin_iterator]
    set found ""
    while {[$pins has_next]} {
        set other [$pins next]
        if {[get_property $other is_hierarchical]} continue
        set direction [get_property $other direction]
        if {[$other is_top_level_port] ? $direction eq "input" : $direction eq "output"} {
            set found $other
            break
        }
    }
    $pins finish
    return $found
}

set partitions [get_cells -quiet -filter "ref_name == shp_sensor" *]
foreach partition $partitions {
    set instance [get_full_name $partition]
    foreach port {clk_fe clk_core} {
        set driver [net_driver [get_pins $instance/$port]]
        if {$driver eq ""} { error "no driver for $instance/$port" }
        foreach clock [all_clocks] {
            if {[get_property $clock is_virtual]} continue
            set time [arrival $driver [get_name $clock] rise]
            if {$time eq ""} continue
            emit partition_pin $instance $port [get_name $clock] [get_full_name $driver] [ns $time]
        }
    }
}

# ----------------------------------------------------------------------
# Boundary registers
# ----------------------------------------------------------------------

# Registers on each side of every partition data port, by clock pin
proc register_clock_pins {pins} {
    set found {}
    foreach pin $pins {
        if {[$pin is_top_level_port]} continue
        set cell [get_cells -of_objects $pin]
        foreach other [get_pins -of_objects $cell] {
            if {[dict exists $::register_pins [get_full_name $other]]} { dict set found [get_full_name $other] 1 }
        }
    }
    return [dict keys $found]
}

foreach partition $partitions {
    set instance [get_full_name $partition]
    foreach pin [get_pins -of_objects $partition] {
        set port [get_property $pin name]
        if {$port in {clk_fe clk_core}} continue
        set direction [get_property $pin direction]
        set launch  [register_clock_pins [get_fanin -to $pin -startpoints_only -flat]]
        set capture [register_clock_pins [get_fanout -from $pin -endpoints_only -flat]]
        foreach from $launch {
            foreach to $capture { emit link $instance $port $direction $from $to }
        }
    }
}

close $out
