# ----------------------------------------------------------------------
# view_constraints.tcl   Setup and hold of a timing view, as the block's
#                        own timing reads them
# ----------------------------------------------------------------------
#
# write_timing_model gives each input one scalar setup and hold value,
# taken at one input slew and without the constraints' on-chip
# variation derates (it reads set_timing_derate for no arc). A top timed
# on such a view reads setup into the partition up to 451 ps better than
# flat timing at slow (run record "Clean make signoff of the closure
# flow", view-timing). The derates of the cell arcs (clock to output) are
# applied by the top's own constraints; those of a check are not.
#
# This step times the block itself for each input, with the constraints'
# derates and exceptions, an input delay of zero on the clock of the
# view's arc and no clock latency ahead of the block's clock pin, at each
# input slew of view_slews. With T the period and U the clock
# uncertainty of the block's constraints:
#
#     setup = T - U(setup) - worst setup slack through the input
#     hold  =   - U(hold)  - worst hold slack through the input
#
# and each scalar value of the view becomes a table over the input pin's
# slew (constrained_pin_transition). The worst of rise and fall is given
# to both. A value is never set below the tool's own.

# Input slews of the tables at each corner: the driving cell's edge, and
# slews past those of the top's input buffers (0.37 to 0.48 ns at slow)
set ::view_slews {0.02 0.30 0.80}
set ::view_template constraint_by_slew

# Port name -> related clock, from the view's setup and hold groups
proc view_constrained_inputs {text} {
    set inputs {}
    set start 0
    while {[regexp -start $start -indices {pin\("([^"]+)"\)\s*\{\s*direction : input;} $text all name]} {
        set port [string range $text {*}$name]
        set next [string first "pin(\"" $text [expr {[lindex $all 1] + 1}]]
        if {$next < 0} { set next [string length $text] }
        set body [string range $text [lindex $all 1] $next]
        if {[regexp {related_pin : "([^"]+)";\s*timing_type : (setup|hold)_rising;} $body -> clock]} {
            dict set inputs $port $clock
        }
        set start [lindex $all 1]
    }
    return $inputs
}

proc view_port_slack {port side} {
    set slack [get_property [get_ports $port] slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e6} { return "" }
    return $slack
}

# Setup and hold of each constrained input at each slew, with the
# constraints' derates and exceptions. The clock uncertainty is taken out,
# since the top applies its own.
proc view_measure {inputs} {
    set ports [get_ports [dict keys $inputs]]
    unset_input_delay $ports
    set_clock_uncertainty -setup 0.0 [all_clocks]
    set_clock_uncertainty -hold  0.0 [all_clocks]
    dict for {port clock} $inputs {
        set_input_delay 0.0 -clock [get_clocks $clock] [get_ports $port]
    }
    set measured {}
    foreach slew $::view_slews {
        set_input_transition $slew $ports
        dict for {port clock} $inputs {
            set period [get_property [get_clocks $clock] period]
            set setup_slack [view_port_slack $port max]
            set hold_slack  [view_port_slack $port min]
            dict lappend measured $port \
                [expr {$setup_slack eq "" ? "" : $period - $setup_slack}] \
                [expr {$hold_slack eq "" ? "" : -$hold_slack}]
        }
    }
    return $measured
}

# One scalar constraint as a table over the input slew; the tool's scalar
# value is the floor
proc view_table {scalar row} {
    set values {}
    foreach value $row { lappend values [format %.5f [expr {max($value, $scalar)}]] }
    return "($::view_template) \{\n          index_1(\"[join $::view_slews {, }]\");\n          values(\"[join $values {, }]\");\n        \}"
}

proc view_patch_constraints {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel

    set inputs [view_constrained_inputs $text]
    if {![dict size $inputs]} { error "$file: no constrained input found" }
    set measured [view_measure $inputs]

    set template "  lu_table_template($::view_template) \{\n    variable_1 : constrained_pin_transition;\n    index_1(\"[join $::view_slews {, }]\");\n  \}\n"
    set anchor [string first "  lu_table_template(" $text]
    if {$anchor < 0} { error "$file: no table template to follow" }
    set text "[string range $text 0 [expr {$anchor - 1}]]$template[string range $text $anchor end]"

    set patched 0
    set kept 0
    set raised 0
    dict for {port clock} $inputs {
        set rows {setup {} hold {}}
        foreach {s h} [dict get $measured $port] { dict lappend rows setup $s; dict lappend rows hold $h }
        set at [string first "pin(\"$port\")" $text]
        set end [string first "pin(\"" $text [expr {$at + 1}]]
        if {$end < 0} { set end [string length $text] }
        set body [string range $text $at [expr {$end - 1}]]
        # Each timing group of the pin, and each scalar constraint in it
        set start 0
        while {[regexp -start $start -indices {timing_type : (setup|hold)_rising;} $body all type_at]} {
            set type [string range $body {*}$type_at]
            set group_end [string first "timing()" $body [lindex $all 1]]
            if {$group_end < 0} { set group_end [string length $body] }
            set row [dict get $rows $type]
            set cursor [lindex $all 1]
            while {[regexp -start $cursor -indices {(rise|fall)_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}} $body scalar_at edge_at value_at]
                   && [lindex $scalar_at 0] < $group_end} {
                set edge  [string range $body {*}$edge_at]
                set value [string range $body {*}$value_at]
                if {"" in $row} {
                    # Unconstrained in the block's own timing at some slew:
                    # the tool's value stands
                    incr kept
                    set cursor [lindex $scalar_at 1]
                    continue
                }
                if {[lindex $row 0] > $value + 0.005} { incr raised }
                set replacement "${edge}_constraint[view_table $value $row]"
                set body [string replace $body {*}$scalar_at $replacement]
                set group_end [expr {$group_end + [string length $replacement] - ([lindex $scalar_at 1] - [lindex $scalar_at 0] + 1)}]
                set cursor [expr {[lindex $scalar_at 0] + [string length $replacement]}]
                incr patched
            }
            set start $group_end
        }
        set text [string replace $text $at [expr {$end - 1}] $body]
    }
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
    puts "view constraints: $patched checks of [dict size $inputs] inputs made tables over\
          [join $::view_slews {, }] ns, $raised above the tool's own value at the first slew,\
          $kept left as the tool gave them"
    if {!$patched} { error "$file: no constraint rewritten" }
}

# ----------------------------------------------------------------------
# Reference arrival of each clock
# ----------------------------------------------------------------------
#
# A top's port budgets count from the arrival of the block's register
# nearest the mean (at_mean_arrival), derated: late for a -max input and
# a -min output delay, early for the others. A timing view gives only
# the earliest and the latest clock tree path, so the register's arrivals
# from the block's clock pin are written into the view's comment, where
# the top's constraints read them with the partition as a block.

proc view_reference_arrivals {} {
    set found {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set reference [at_mean_arrival $name]
        if {[llength $reference] < 4} continue
        set vertex [lindex [[lindex $reference 3] vertices] 0]
        set times {}
        foreach side {max min} {
            set values {}
            dict for {key time} [::clock_arrival::edges $vertex rise $side] {
                if {[lindex $key 0] eq $name} { lappend values $time }
            }
            if {![llength $values]} { error "no $side arrival of $name at its reference register" }
            lappend times [sta::time_sta_ui [tcl::mathfunc::$side {*}$values]]
        }
        lappend found [format "%s reference arrival late %.4f early %.4f" $name {*}$times]
    }
    return $found
}

proc view_write_arrivals {file arrivals} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set comment "comment                        : \"[join $arrivals {; }] ns (at_mean_arrival, derated)\";"
    if {![regsub {comment\s*: "[^"]*";} $text $comment text]} { error "$file: no comment attribute" }
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
    puts "view arrivals: [join $arrivals {; }]"
}

# Clock port slews from clock_port_slew.tcl: each port of the list once,
# with four figures (rise and fall, late and early)
proc view_set_clock_slews {file ports} {
    set channel [open $file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set found {}
    foreach line $lines {
        if {[llength $line] != 5} { error "$file: unparsed line '$line'" }
        lassign $line port rise_max fall_max rise_min fall_min
        if {$port ni $ports} { error "$file: $port is no clock port" }
        foreach value [lrange $line 1 end] {
            if {![string is double -strict $value] || $value <= 0.0} { error "$file: bad slew in '$line'" }
        }
        set_input_transition -rise -max $rise_max [get_ports $port]
        set_input_transition -fall -max $fall_max [get_ports $port]
        set_input_transition -rise -min $rise_min [get_ports $port]
        set_input_transition -fall -min $fall_min [get_ports $port]
        lappend found $port
    }
    foreach port $ports {
        if {$port ni $found} { error "$file: no slew for clock port $port" }
    }
    puts "view clock slews: [join $lines {; }]"
}
