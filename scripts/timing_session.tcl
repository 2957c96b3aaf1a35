# ----------------------------------------------------------------------
# timing_session.tcl   Shared steps of the project's sta sessions
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Design, parasitics and constraints
# ----------------------------------------------------------------------

proc read_spef_file {file {instance ""}} {
    set divider [lindex [exec grep -m1 DIVIDER $file] 1]
    sta::set_path_divider $divider
    if {$instance eq ""} {
        read_spef $file
    } else {
        read_spef -path $instance $file
    }
    sta::set_path_divider /
}

# The partition is read as its netlist, never as its timing view. At the
# top, each copy gets the partition's own parasitics under its instance.
proc load_level {level mode corner} {
    global partitions
    foreach file [concat [cell_liberty $corner] [sram_liberty $corner]] { read_liberty $file }
    read_verilog $::env(SENSOR_NETLIST)
    if {$level eq "turbot_shp"} { read_verilog $::env(TOP_NETLIST) }
    link_design $level

    set partitions {}
    foreach cell [get_cells *] {
        if {[get_property $cell ref_name] eq "shp_sensor"} { lappend partitions [get_full_name $cell] }
    }
    emit partitions {*}$partitions

    read_parasitics $level

    if {!$::env(IDEAL_CLOCKS)} { set ::clock_tree_built 1 }
    read_sdc sdc/${level}_$mode.sdc

    # Read flat, the top's constraints miss the partitions' own crossings
    # from clk_core into clk_fe: the configuration and reset requests and
    # the FIFO read pointer, each into a two-flop synchronizer. They get
    # the partition's bound of one period without latency, and no hold.
    if {$level eq "turbot_shp" && [llength $partitions]} {
        set bound [expr {$mode eq "shift" ? 40.0 : 10.0}]
        foreach sensor {0 1 2 3} {
            set_max_delay $bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fe$sensor]
            set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fe$sensor]
        }
    }

    # The SDC's output loads come after the parasitics, which OpenSTA then
    # leaves out of those nets' delays until the SPEF files are read again
    if {[read_parasitics $level]} { report_annotation }
}

# The level's own SPEF, then the partition's under each copy; true when
# every net should be annotated
proc read_parasitics {level} {
    global partitions
    set own [expr {$level eq "turbot_shp" ? $::env(TOP_SPEF) : $::env(SENSOR_SPEF)}]
    if {$own ne ""} { read_spef_file $own }
    if {$level eq "shp_sensor"} { return [expr {$own ne ""}] }
    if {$::env(SENSOR_SPEF) ne ""} {
        foreach partition $partitions { read_spef_file $::env(SENSOR_SPEF) $partition }
    }
    expr {$own ne "" && $::env(SENSOR_SPEF) ne ""}
}

# Drivers left without parasitics, unless nothing loads them (the SRAMs'
# unused read ports)
proc report_annotation {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set log [sta::redirect_string_end]
    set missing {}
    set partial {}
    set section ""
    foreach line [split $log \n] {
        set name [string trim $line]
        if {[regexp {^Found \d+ (partially )?unannotated} $name -> word]} {
            set section [expr {$word eq "" ? "none" : "partial"}]
            continue
        }
        if {$name eq ""} continue
        if {$section eq "partial"} { lappend partial $name; continue }
        set pin [get_pins -quiet $name]
        set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
        if {$net eq ""} continue
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction != output"] \
            [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {[llength $loads]} { lappend missing $name }
    }
    emit partially_annotated [llength $partial] {*}[lrange $partial 0 9]
    emit unannotated [llength $missing] {*}[lrange $missing 0 9]
}

# ----------------------------------------------------------------------
# Records for the driver
# ----------------------------------------------------------------------

# One tab-separated record a line, for the driver to collect
proc emit {args} {
    global facts
    puts $facts [join [lmap word $args { string map {\t { } \n { }} $word }] \t]
}

proc ns {seconds} {
    format %.3f [expr {$seconds * 1e9}]
}

proc clock_name {clock} {
    if {$clock in {NULL {}}} { return "-" }
    get_name $clock
}

proc path_kind {end side} {
    if {[$end is_unconstrained]} { return unconstrained }
    if {[$end is_path_delay]} { return ${side}_delay }
    if {[$end is_output_delay]} { return output }
    if {[$end is_gated_clock]} { return gating }
    if {[$end is_check] || [$end is_latch_check] || [$end is_data_check]} { return [$end check_role] }
    return other
}

# Worst paths of a list, one an endpoint, at most count of them
proc emit_paths {label side count ends} {
    set rows {}
    foreach end $ends {
        lappend rows [list [get_property $end slack] $end]
    }
    foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] {
        set end [lindex $row 1]
        emit path $label $side [format %.3f [get_property $end slack]] [path_kind $end $side] \
            [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
    }
    emit path_count $label $side [llength $ends]
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

proc report_check_setup {} {
    sta::redirect_string_begin
    check_setup -verbose
    set log [sta::redirect_string_end]
    foreach line [split [string trim $log] \n] {
        if {[string trim $line] ne ""} { emit check_setup $line }
    }
}

proc report_summary {} {
    foreach side {max min} {
        emit summary $side [ns [sta::worst_slack_cmd $side]] [ns [sta::total_negative_slack_cmd $side]] \
            [sta::endpoint_violation_count $side]
    }
}

# Every ordered pair of clocks: for each check that its paths get, the
# endpoints, the worst slack and its endpoint
proc report_crossings {} {
    set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
    foreach from $clocks {
        foreach to $clocks {
            if {$from eq $to} continue
            foreach side {max min} {
                set ends [sta::find_timing_paths -path_delay $side -from [get_clocks $from] -to [get_clocks $to] \
                    -group_path_count 100000 -endpoint_path_count 1]
                set kinds {}
                foreach end $ends {
                    set kind [path_kind $end $side]
                    set slack [get_property $end slack]
                    dict incr kinds $kind
                    if {![info exists worst($kind)] || $slack < [lindex $worst($kind) 0]} {
                        set worst($kind) [list $slack $end]
                    }
                }
                dict for {kind count} $kinds {
                    lassign $worst($kind) slack end
                    emit crossing $from $to $side $kind $count [format %.3f $slack] \
                        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
                }
                array unset worst
            }
        }
    }
}
