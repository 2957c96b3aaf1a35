# ----------------------------------------------------------------------
# reset_timing.tcl   Recovery and removal at every asynchronous pin
# ----------------------------------------------------------------------

source flow/paths.tcl
source scripts/timing_session.tcl

set level       $::env(TIMING_LEVEL)
set mode        $::env(TIMING_MODE)
set corner      $::env(TIMING_CORNER)
set facts       [open $::env(FACTS_FILE) w]

load_level $level $mode $corner
report_check_setup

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

emit complete
close $facts
