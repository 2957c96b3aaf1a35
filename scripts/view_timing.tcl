# ----------------------------------------------------------------------
# view_timing.tcl   Top timed on hand-off views or flat
# ----------------------------------------------------------------------

source flow/paths.tcl
source scripts/timing_session.tcl

set role    $::env(VIEW_ROLE)
set mode    $::env(TIMING_MODE)
set corner  $::env(TIMING_CORNER)
set facts   [open $::env(FACTS_FILE) w]

# ----------------------------------------------------------------------
# Design, parasitics and constraints
# ----------------------------------------------------------------------

if {$role eq "views"} {
    # What chip integration receives: the partition as its abstract and
    # timing view, the top as its netlist, extraction and SDC view
    set views $::env(VIEW_DIR)
    read_lef $tech_lef
    read_lef $cell_lef
    foreach file [sram_lefs] { read_lef $file }
    read_lef $views/shp_sensor/shp_sensor.lef
    foreach file [concat [cell_liberty $corner] [sram_liberty $corner]] { read_liberty $file }
    read_liberty $views/shp_sensor/shp_sensor_$corner.lib
    read_verilog $views/turbot_shp/turbot_shp.v
    link_design turbot_shp
    read_sdc $views/turbot_shp/turbot_shp_${mode}_$corner.sdc
    read_spef $views/turbot_shp/turbot_shp_$corner.spef

    set partitions {}
    foreach cell [get_cells *] {
        if {[get_property $cell ref_name] eq "shp_sensor"} { lappend partitions [get_full_name $cell] }
    }
    emit partitions {*}$partitions
    report_annotation
} else {
    load_level turbot_shp $mode $corner
}
if {[llength $partitions] != 4} { error "[llength $partitions] shp_sensor instances, 4 expected" }

report_summary

# ----------------------------------------------------------------------
# Slack by endpoint
# ----------------------------------------------------------------------

# top: the top's own registers, SRAMs and outputs, launched anywhere.
# into: each data, scan and reset pin of a partition. On the views that is
# the worst check of the timing view on the pin; flat it is the worst path
# through the pin, read at the partition's first cells behind it.
set prefixes [lmap partition $partitions { string cat $partition / }]
proc in_partition {name} {
    foreach prefix $::prefixes {
        if {[string equal -length [string length $prefix] $prefix $name]} { return 1 }
    }
    return 0
}

proc slack_of {pins side} {
    set worst ""
    foreach pin $pins {
        set slack [get_property $pin slack_$side]
        # Unconstrained pins read INF
        if {![string is double -strict $slack] || abs($slack) > 1e6} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

set count 0
foreach pin [sta::endpoints] {
    set name [get_full_name $pin]
    if {[in_partition $name]} continue
    emit slack top $name [slack_of $pin max] [slack_of $pin min]
    incr count
}
emit endpoints top $count

set count 0
foreach partition $partitions {
    foreach pin [get_pins $partition/*] {
        if {[get_property $pin direction] ne "input"} continue
        if {[get_name $pin] in {clk_core clk_fe}} continue
        if {$role eq "views"} {
            set loads $pin
        } else {
            set loads {}
            set iterator [[get_nets -of_objects $pin] connected_pin_iterator]
            while {[$iterator has_next]} {
                set load [$iterator next]
                if {[$load is_leaf] && [$load is_load] && [string match $partition/* [get_full_name $load]]} {
                    lappend loads $load
                }
            }
            $iterator finish
        }
        emit slack into [get_full_name $pin] [slack_of $loads max] [slack_of $loads min]
        incr count
    }
}
emit endpoints into $count

emit complete
close $facts
