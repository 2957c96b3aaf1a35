# ----------------------------------------------------------------------
# reset_timing.tcl   Recovery and removal at every asynchronous pin
# ----------------------------------------------------------------------

source flow/paths.tcl
source scripts/timing_session.tcl

set level       $::env(TIMING_LEVEL)
set mode        $::env(TIMING_MODE)
set corner      $::env(TIMING_CORNER)
set facts       [open $::env(FACTS_FILE) w]
set timed       [expr {$::env(RESET_CHECKS) ne "tables"}]

load_level $level $mode $corner
if {$timed} { report_check_setup }

# ----------------------------------------------------------------------
# Asynchronous pins of the kit's cells
# ----------------------------------------------------------------------

# A pin is asynchronous where it clears or presets the output, or where
# the cell checks recovery or removal on it
set async_ports {}
foreach cell [get_lib_cells */*] {
    foreach arcs [$cell timing_arc_sets] {
        set role [$arcs role]
        if {$role eq "Reg Set/Clr"} {
            dict set async_ports [get_name $cell] [[$arcs from] name] 1
        } elseif {$role in {recovery removal}} {
            dict set async_ports [get_name $cell] [[$arcs to] name] 1
        }
    }
}
dict for {cell ports} $async_ports { emit async_cell $cell {*}[dict keys $ports] }

set found {}
foreach instance [get_cells -hierarchical *] {
    set cell [get_property $instance ref_name]
    if {![dict exists $async_ports $cell]} continue
    foreach port [dict keys [dict get $async_ports $cell]] {
        set pin [get_pins -quiet [get_full_name $instance]/$port]
        if {$pin ne ""} { lappend found $pin }
    }
}
emit found [llength $found]

# ----------------------------------------------------------------------
# Clock of each register
# ----------------------------------------------------------------------

set domain {}
foreach clock_pin [all_registers -clock_pins] {
    set clocks [lmap clock [get_property $clock_pin clocks] { get_name $clock }]
    dict set domain [get_full_name [$clock_pin instance]] [join [lsort -unique $clocks] ,]
}

# ----------------------------------------------------------------------
# Checks at each pin
# ----------------------------------------------------------------------

# Recovery and removal against the register's clock come from registers.
# The SDC bounds the pin reset from its port by a maximum delay and frees
# its hold, so a pin that only the port reaches has no removal check.
set worst {}
set registers [all_registers -clock_pins]
set queries [list max [list -from $registers] max [list -from [get_ports rst_n]] min {}]
if {!$timed} { set queries {} }
foreach {side selection} $queries {
    set ends [sta::find_timing_paths -path_delay $side {*}$selection -to $found \
        -group_path_count 10000000 -endpoint_path_count 1]
    foreach end $ends {
        set name [get_full_name [get_property $end endpoint]]
        set kind [path_kind $end $side]
        set slack [get_property $end slack]
        if {![dict exists $worst $name $kind] || $slack < [dict get $worst $name $kind slack]} {
            dict set worst $name $kind slack $slack
            dict set worst $name $kind start [get_full_name [get_property $end startpoint]]
        }
    }
}

foreach pin $found {
    set name [get_full_name $pin]
    set instance [get_full_name [$pin instance]]
    set clock [expr {[dict exists $domain $instance] ? [dict get $domain $instance] : "-"}]
    set value [sta::pin_sim_logic_value $pin]
    set record [list pin $name $clock [expr {$value in {0 1} ? $value : "-"}]]
    if {[dict exists $worst $name]} {
        dict for {kind check} [dict get $worst $name] {
            lappend record $kind=[format %.3f [dict get $check slack]]@[dict get $check start]
        }
    }
    emit {*}$record
}

# ----------------------------------------------------------------------
# Overlap tables against the pin reset
# ----------------------------------------------------------------------

# A pin reset keeps the overlap table while the reset tree clears the
# flops of a domain at different times, so no clear may reach a held
# input of the table's SRAM and none may raise one of its enables
proc sequential {instance} {
    global sequential_cells
    set cell [$instance liberty_cell]
    if {$cell eq "NULL"} { return 0 }
    set name [get_name $cell]
    if {![info exists sequential_cells($name)]} {
        set sequential_cells($name) 0
        foreach arcs [$cell timing_arc_sets] {
            if {[$arcs role] in {"Reg Clk to Q" "Latch D to Q" "Latch En to Q"}} { set sequential_cells($name) 1 }
        }
    }
    return $sequential_cells($name)
}

proc connected {pin} {
    set pins {}
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} { lappend pins [$iterator next] }
    $iterator finish
    return $pins
}

# Registers behind a pin, through combinational cells
proc sources {pin} {
    set found {}
    set pending [list $pin]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach driver [connected $current] {
            if {![$driver is_driver]} continue
            set name [get_full_name $driver]
            if {[dict exists $seen $name] || [$driver is_top_level_port]} continue
            dict set seen $name 1
            set instance [$driver instance]
            if {[sequential $instance]} {
                lappend found $instance
            } else {
                lappend pending {*}[get_pins -quiet -of_objects $instance -filter "direction == input"]
            }
        }
    }
    return $found
}

# Loads behind a register's outputs, through combinational cells: the
# pins of registers and macros, and output ports
proc sinks {instance} {
    set found {}
    set pending [get_pins -quiet -of_objects $instance -filter "direction == output"]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach load [connected $current] {
            if {![$load is_load]} continue
            set name [get_full_name $load]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            if {[$load is_top_level_port] || [sequential [$load instance]]} {
                lappend found $load
            } else {
                lappend pending {*}[get_pins -quiet -of_objects [$load instance] -filter "direction == output"]
            }
        }
    }
    return $found
}

set tables [get_cells -quiet -hierarchical -filter "ref_name == $::env(TABLE_CELL)"]
emit tables [llength $tables]

set held {}
set enables {}
foreach table $tables {
    foreach pin [get_pins -of_objects $table -filter "direction == input"] {
        set port [get_property $pin lib_pin_name]
        if {$port in $::env(TABLE_CLOCKS)} continue
        if {$port in $::env(TABLE_ENABLES)} { lappend enables $pin } else { lappend held $pin }
    }
}
set table_pins [dict create]
foreach pin [concat $held $enables] { dict set table_pins [get_full_name $pin] 1 }

# A register that drives a table input without a reset has its clear and
# preset tied off (the kit's are active low), and its outputs may reach
# table inputs and the scan chain alone
set holders [dict create]
foreach pin [concat $held $enables] {
    foreach source [sources $pin] { dict set holders [get_full_name $source] $source }
}
dict for {name instance} $holders {
    set cell [get_property $instance ref_name]
    set reset tied
    if {[dict exists $async_ports $cell]} {
        foreach port [dict keys [dict get $async_ports $cell]] {
            set pin [get_pins -quiet $name/$port]
            if {$pin ne "" && [sta::pin_sim_logic_value $pin] ne "1"} { set reset $port }
        }
    }
    set reach "-"
    foreach sink [sinks $instance] {
        set sink_name [get_full_name $sink]
        if {[dict exists $table_pins $sink_name]} continue
        if {[$sink is_top_level_port] ? [string match scan_out* $sink_name] : [get_property $sink lib_pin_name] eq "SCD"} continue
        set reach $sink_name
        break
    }
    emit holder $name $reset $reach
}

# Every clear path from the assertion of rst_n, one for each pin and edge,
# in the functional mode, whose case analysis holds scan and test mode off.
# The clear arcs are turned on for these queries alone, after the checks
# above, to which they would add a path through every flop.
if {$mode eq "func"} {
    sta::set_preset_clr_arcs_enabled 1
    set reached [dict create]
    foreach edge {rise fall} {
        set ends [sta::find_timing_paths -unconstrained -path_delay max -fall_from [get_ports rst_n] \
            -${edge}_to [concat $held $enables] -group_path_count 10000000 -endpoint_path_count 1]
        foreach end $ends {
            set cleared "-"
            foreach step [[$end path] pins] {
                if {[get_property $step direction] ne "input" || [$step is_top_level_port]} continue
                if {[dict exists $async_ports [get_property [$step instance] ref_name] [get_property $step lib_pin_name]]} {
                    set cleared [get_full_name [$step instance]]
                    break
                }
            }
            dict set reached [get_full_name [get_property $end endpoint]] $edge $cleared
        }
    }
    sta::set_preset_clr_arcs_enabled 0

    foreach {role pins} [list held $held enable $enables] {
        foreach pin $pins {
            set name [get_full_name $pin]
            set record [list table_pin $name $role]
            foreach edge {rise fall} {
                lappend record [expr {[dict exists $reached $name $edge] ? [dict get $reached $name $edge] : "-"}]
            }
            emit {*}$record
        }
    }
}

emit complete
close $facts
