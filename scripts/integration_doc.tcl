# ----------------------------------------------------------------------
# integration_doc.tcl   Hand-off figures of one level, corner and mode
# ----------------------------------------------------------------------

source flow/stage.tcl
sta::set_thread_count 1

set mode     $::env(MODE)
set corner   $::env(CORNER)
set spef     $::env(SPEF_FILE)
set sdc_file sdc/${level}_$mode.sdc
set out      [open $::env(FIGURES_FILE) w]

proc emit {args} { puts $::out [join $args \t] }
proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }

# ----------------------------------------------------------------------
# Routed level, its extraction and its constraints
# ----------------------------------------------------------------------

read_db $build_dir/final.odb
read_corner $corner
read_spef $spef

# As for the hand-off SDC: the extraction goes in before the constraints,
# which measure the propagated tree, and again after them, or the SDC's
# output loads are left out of their nets
set ::clock_tree_built 1
read_constraints $sdc_file
read_spef $spef
sta::worst_slack_cmd max

emit input database $build_dir/final.odb
emit input parasitics $spef
emit input constraints $sdc_file
foreach file [concat [cell_liberty $corner] [sram_liberty $corner]] { emit input liberty $file }
if {[info exists extra_liberty($corner)]} {
    foreach file $extra_liberty($corner) { emit input partition_liberty $file }
}

# ----------------------------------------------------------------------
# Pins and supply straps
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
emit die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]

foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            emit pin [$bterm getName] [$bterm getSigType] [$bterm getIoType] [[$box getTechLayer] getName] \
                [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
        }
    }
}

foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {![$master isBlock]} continue
    lassign [$instance getLocation] x y
    emit macro [$instance getName] [$master getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [$instance getOrient] [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] { dict set register_pins [get_full_name $pin] 1 }

# Active edge of a register clock pin: the edge that launches its outputs
proc active_edge {pin} {
    set edge rise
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

# Arrival of one clock's edge at a pin, midway between the early and the
# late derated edge, counted from the source edge that caused it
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

foreach clock [all_clocks] {
    set name [get_name $clock]
    set sources [lmap pin [get_property $clock sources] { get_full_name $pin }]
    emit clock $name [get_property $clock period] [join $sources " "]
}

# Every register clock pin of the level with its clock and arrival. The
# SRAMs and partitions are no registers here, as for the mean that the
# constraints take.
set blocks {}
foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock]} { dict set blocks [$instance getName] 1 }
}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[dict exists $blocks [get_full_name [get_cells -of_objects $pin]]]} continue
    foreach clock [all_clocks] {
        set time [arrival $pin [get_name $clock] [active_edge $pin]]
        if {$time ne ""} { emit register [get_name $clock] [get_full_name $pin] [ns $time] }
    }
}

# Mean arrival as the constraints' port budgets take it
foreach clock [all_clocks] {
    set mean [mean_clock_arrival [get_name $clock]]
    emit mean [get_name $clock] [format %.4f $mean]
}

# Clock pins of the hardened partitions
foreach partition [get_cells -quiet -filter "ref_name == shp_sensor" *] {
    set instance [get_full_name $partition]
    foreach port {clk_fe clk_core} {
        set pin [get_pins $instance/$port]
        foreach clock [all_clocks] {
            set time [arrival $pin [get_name $clock] rise]
            if {$time ne ""} { emit partition_pin $instance $port [get_name $clock] [ns $time] }
        }
    }
}

# ----------------------------------------------------------------------
# Reset release
# ----------------------------------------------------------------------

# Every asynchronous clear and preset pin, by the register or port that
# releases it and the clock of its own register
set released {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    foreach async [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        if {[get_property $async lib_pin_name] ni {RESET_B SET_B}} continue
        set clock [lindex [get_property $pin clocks] 0]
        set clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
        set sources {}
        foreach start [get_fanin -to $async -startpoints_only -flat] {
            if {[$start is_top_level_port]} {
                lappend sources [get_full_name $start]
            } else {
                lappend sources [get_full_name [get_cells -of_objects $start]]
            }
        }
        dict incr released [list [join [lsort -unique $sources] " "] $clock]
    }
}
dict for {key count} $released { emit release {*}$key $count }

# ----------------------------------------------------------------------
# Constraints as the timer holds them
# ----------------------------------------------------------------------

# Port delays with their reference pins, exceptions and case analysis
write_sdc -no_timestamp -digits 4 $::env(FIGURES_FILE).sdc

# Arrival at each reference pin that the port budgets count from
set channel [open $::env(FIGURES_FILE).sdc]
set text [read $channel]
close $channel
set references {}
foreach line [split $text \n] {
    if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
        dict set references $clock $pin 1
    }
}
dict for {clock pins} $references {
    foreach pin [dict keys $pins] {
        set time [arrival [get_pins $pin] $clock [active_edge [get_pins $pin]]]
        if {$time eq ""} { error "no arrival of $clock at reference pin $pin" }
        emit reference $clock $pin [ns $time]
    }
}

close $out
