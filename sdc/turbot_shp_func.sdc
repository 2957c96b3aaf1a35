# ----------------------------------------------------------------------
# turbot_shp_func.sdc   Top level, functional mode
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set period          10.0
set ring_period     40.0
set setup_margin    0.3
set ring_margin     1.0
set hold_margin     0.05
set scan_delay      [expr {0.4 * $period}]
set sensors         {0 1 2 3}

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk_core -period $period      [get_ports clk_core]
foreach sensor $sensors {
    create_clock -name clk_fe$sensor -period $period [get_ports clk_fe$sensor]
}
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

set fast_clocks [get_clocks {clk_core clk_fe*}]
set_clock_uncertainty -setup $setup_margin $fast_clocks
set_clock_uncertainty -setup $ring_margin  [get_clocks clk_ring]
set_clock_uncertainty -hold  $hold_margin  [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Clock tree slew, held by the tree stage at the slow corner
set_max_transition 0.40 -clock_path [all_clocks]

# The output-buffer SRAM clock pins are scheduled 0.5 ns ahead of their
# registers by the clock tree stage; no latency is set here.

# ----------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------

set ::derate_early 0.95
set ::derate_late  1.05
set_timing_derate -early -cell_delay $::derate_early
set_timing_derate -early -net_delay  $::derate_early
set_timing_derate -late  -cell_delay $::derate_late
set_timing_derate -late  -net_delay  $::derate_late

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Functional mode: scan shift off
set_case_analysis 0 [get_ports scan_en]
# Functional mode: reset synchronizers in use, soft and loss resets live
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------
# South interface: sensor inputs on clk_feN
# ----------------------------------------------------------------------

# Every clk_feN register lies in a partition, and at_mean_arrival leaves
# hardened partitions out. Flat, the partition's registers give the
# reference, and a budget counts from the derated arrival of the register
# nearest the mean: late for a -max input and a -min output delay, early
# for the others. With the partition as a block, the budget counts from
# the arrival at the partition's clk_fe pin, plus that register's derated
# arrival from the pin, which the partition's timing view of the session's
# corner carries in its comment (written by the flow's abstract stage).
proc partition_latency {pin side} {
    set corner slow
    if {[info exists ::SIGNOFF_ROLE]} {
        set corner $::SIGNOFF_ROLE
    } elseif {[info exists ::env(SIGNOFF_ROLE)]} {
        set corner $::env(SIGNOFF_ROLE)
    } elseif {[info exists ::env(CORNER)]} {
        set corner $::env(CORNER)
    }
    if {$corner eq "typical"} { set corner typ }
    set file build/shp_sensor/shp_sensor_$corner.lib
    set channel [open $file]
    set text [read $channel]
    close $channel
    set pattern [format {%s reference arrival late ([0-9.]+) early ([0-9.]+)} $pin]
    if {![regexp $pattern $text -> late early]} {
        error "$file gives no reference arrival of $pin"
    }
    return [expr {$side eq "late" ? $late : $early}]
}

# Reference and offsets (late, early) of sensor N's clk_fe budgets
proc fe_reference {sensor} {
    set reference [at_mean_arrival clk_fe$sensor]
    if {[llength $reference] > 2} { return [list $reference 0.0 0.0] }
    set reference [list -clock clk_fe$sensor -reference_pin [get_pins u_sensor$sensor/clk_fe]]
    return [list $reference [partition_latency clk_fe late] [partition_latency clk_fe early]]
}

foreach sensor $sensors {
    lassign [fe_reference $sensor] reference late early
    set inputs [get_ports "fe${sensor}_p_valid fe${sensor}_p_word[*] fe${sensor}_n_valid fe${sensor}_n_word[*] fe${sensor}_epoch"]
    set_input_delay {*}$reference -max [expr {4.0 + $late}]  $inputs
    set_input_delay {*}$reference -min [expr {0.0 + $early}] $inputs
}

# ----------------------------------------------------------------------
# North interface: uplink on clk_core
# ----------------------------------------------------------------------

set core_reference [at_mean_arrival clk_core]
set_input_delay  {*}$core_reference -max 4.5 [get_ports up_ready]
set_input_delay  {*}$core_reference -min 0.0 [get_ports up_ready]
set_output_delay {*}$core_reference -max 4.5 [get_ports {up_valid up_data[*]}]
set_output_delay {*}$core_reference -min 0.0 [get_ports {up_valid up_data[*]}]

# ----------------------------------------------------------------------
# West interface: register ring on clk_ring
# ----------------------------------------------------------------------

set ring_reference [at_mean_arrival clk_ring]
set_input_delay  {*}$ring_reference -max 20.0 [get_ports {ring_in ring_frame}]
set_input_delay  {*}$ring_reference -min 0.0  [get_ports {ring_in ring_frame}]
set_output_delay {*}$ring_reference -max 20.0 [get_ports ring_out]
set_output_delay {*}$ring_reference -min 0.0  [get_ports ring_out]

# ----------------------------------------------------------------------
# Scan ports: partition N chain j at 4N+j, then clk_core and clk_ring
# ----------------------------------------------------------------------

proc scan_port_delays {clock bits delay} {
    if {[regexp {^clk_fe([0-9])$} $clock -> sensor]} {
        lassign [fe_reference $sensor] reference late early
    } else {
        set reference [at_mean_arrival $clock]
        set late 0.0
        set early 0.0
    }
    set inputs  {}
    set outputs {}
    foreach bit $bits {
        lappend inputs  "scan_in\[$bit\]"
        lappend outputs "scan_out\[$bit\]"
    }
    set_input_delay  {*}$reference -max [expr {$delay + $late}]  [get_ports $inputs]
    set_input_delay  {*}$reference -min $early                   [get_ports $inputs]
    set_output_delay {*}$reference -max [expr {$delay - $early}] [get_ports $outputs]
    set_output_delay {*}$reference -min [expr {-$late}]          [get_ports $outputs]
}
foreach sensor $sensors {
    set base [expr {4 * $sensor}]
    scan_port_delays clk_fe$sensor [list $base [expr {$base + 1}] [expr {$base + 2}]] $scan_delay
    scan_port_delays clk_core [list [expr {$base + 3}]] $scan_delay
}
scan_port_delays clk_core {16 17 18} $scan_delay
scan_port_delays clk_ring {19} $scan_delay

# ----------------------------------------------------------------------
# Asynchronous reset
# ----------------------------------------------------------------------

set_input_delay -clock clk_core 0.0 [get_ports rst_n]

# The pin reset is asynchronous to every clock: its release must reach the
# reset synchronizers of the top and the partitions within one core period,
# and hold against any clock has no meaning
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

# Clock-alive toggles of the partitions reach two-flop synchronizers in the
# watchdogs: bounded by one core period, no hold between unrelated clocks
foreach sensor $sensors {
    set_max_delay $period -ignore_clock_latency -from [get_clocks clk_fe$sensor] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_fe$sensor] -to [get_clocks clk_core]
}

# Ring bridge request and acknowledge with held command and response data:
# bounded by one period of the capturing clock, no hold between unrelated clocks
set_max_delay $period      -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold                             -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay $ring_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold                             -from [get_clocks clk_core] -to [get_clocks clk_ring]
