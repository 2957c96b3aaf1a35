# ----------------------------------------------------------------------
# eco.tcl   Timing repair round on the routed database
# ----------------------------------------------------------------------

source flow/stage.tcl
source flow/clock_tools.tcl

# One round from the routed database to 5_2_eco, or a further one
# (ECO_IN, ECO_OUT) on the last round's database
set eco_in  [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "5_route"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "5_2_eco"}]

# Each round takes some of three data-path steps, in this order: design
# (slew, capacitance and fanout), setup and hold. The clock tree is
# resized here, never rebuilt: it was built and balanced on the global
# route's parasitics (flow/route.tcl).
set steps       [expr {[info exists ::env(ECO_STEPS)] ? $::env(ECO_STEPS) : "design setup hold"}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : $repair_hold_margin}]
foreach step $steps {
    if {$step ni {design setup hold}} { error "unknown ECO step $step" }
}
puts "eco $eco_in to $eco_out: steps $steps, hold margin $hold_margin ns"
read_db $build_dir/$eco_in.odb

# ----------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------

# One constraint mode for each corner, each with its own reading of the
# SDC: the top counts the partitions' clk_fe port budgets from the
# partition's view of the corner in CORNER. Under one SDC for both, the
# fast corner took the slow latency and hold repair worked on -0.295 ns
# at scan_out[10] that sign-off, one corner a run, does not see.
set corners {slow fast}
foreach corner $corners {
    set liberty($corner) [concat [cell_liberty $corner] [sram_liberty $corner]]
    if {[info exists extra_liberty($corner)]} { lappend liberty($corner) {*}$extra_liberty($corner) }
    foreach file $liberty($corner) { read_liberty $file }
}
foreach corner $corners {
    set_mode $corner
    define_scene $corner -mode $corner -liberty $liberty($corner)
}

# Wire RC after the scenes: set before them, hold repair crashed in the
# estimate of its first buffer's wires
source $platform_dir/setRC.tcl

# Clocks and case analysis belong to a mode, so each change is made in
# every one, with corner set. The set_scene command fails in this build
# (no set_scene_cmd), so the scene is set through sta::set_cmd_scene.
proc each_mode {script} {
    upvar 1 corner corner
    foreach corner $::corners {
        sta::set_cmd_scene [sta::find_scene $corner]
        uplevel 1 $script
    }
    sta::set_cmd_scene [sta::find_scene [lindex $::corners 0]]
}

# The sign-off command's at_mean_arrival refuses a reference pin on a port
# that has one already, the other mode's included, so its record starts
# empty for each mode
set ::clock_tree_built 1
each_mode {
    set ::env(CORNER) $corner
    if {[namespace exists ::clock_arrival]} { set ::clock_arrival::referenced {} }
    read_constraints $sdc_func
    set_propagated_clock [all_clocks]
}

# The repair works on the sign-off command's extraction of this routed
# database (SPEF_DIR, both corners), else on the placement estimate. The
# estimate missed long routed nets: one nand2 drove 453 fF against 300 at
# slow, and setup repair saw no violation where sign-off found -0.455 ns.
set spef_dir [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : ""}]
set spef_files {}
foreach corner {slow fast} {
    set files [glob -nocomplain $spef_dir/${corner}*.spef]
    if {[llength $files] == 1} { lappend spef_files $corner [lindex $files 0] }
}

proc read_parasitics {} {
    if {[llength $::spef_files] == 4} {
        foreach {corner file} $::spef_files { read_spef -corner $corner $file }
    } else {
        puts "eco: no sign-off parasitics for both corners in $::spef_dir, placement estimate"
        estimate_parasitics -placement
    }
}

read_parasitics
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------
# Repair and incremental routing
# ----------------------------------------------------------------------

remove_fillers
global_route -start_incremental
set block [ord::get_db_block]
array set master_before {}
foreach inst [$block getInsts] { set master_before([$inst getName]) [[$inst getMaster] getName] }

# ----------------------------------------------------------------------
# Clock pin drivers
# ----------------------------------------------------------------------

# The sign-off bounds clock pin slew at 150 ps at the typical corner,
# about 0.18 ns at slow (flow/clock_trim.tcl). A buffer that drives such
# a pin on the extraction becomes the strongest one, in place.
if {"design" in $steps} {
    source flow/clock_trim.tcl
    strengthen_slow_clock_pins 0.18 sg13g2_buf_16
}

# ----------------------------------------------------------------------
# Slew buffers
# ----------------------------------------------------------------------

# repair_design on the routed database reports nets over their slew
# limit and then neither resizes nor buffers them: on the partition's
# third round one sg13g2_nand3_1, which has no stronger size, kept 2.67
# ns against 2.51 at slow on a 461 um net through three rounds. In the
# design step every net whose pins break the slew limit on the
# extraction gets a buffer. Where the violating pins are loads, the
# buffer stands at their centre and takes them, so that the long wire
# ends at the buffer's input: a buffer beside the driver left two p
# sorter SRAM address pins at 0.632 and 0.618 ns against 0.5952 ns, at
# the far end of 410 um of wire. Where only the driver's own pin breaks
# the limit, the buffer stands beside the driver and takes every load.
proc slew_violator_pins {{check -max_slew}} {
    utl::teeStringBegin
    report_check_types $check -violators
    set text [utl::teeStringEnd]
    set pins [dict create]
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} { continue }
        set pin [get_pins -quiet $name]
        if {![llength $pin]} { continue }
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} { continue }
        dict lappend pins [get_full_name $net] $name
    }
    return $pins
}

if {"design" in $steps} {
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    dict for {name pin_names} [slew_violator_pins] {
        set first [sta::sta_to_db_pin [get_pins [lindex $pin_names 0]]]
        if {$first eq "" || $first eq "NULL"} {
            puts "slew buffer: $name is not a cell pin's net, left"
            continue
        }
        set net [$first getNet]
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq "" || [$net getSigType] eq "CLOCK"} {
            puts "slew buffer: $name has no cell driver or is a clock net, left"
            continue
        }
        set loads {}
        set load_pins {}
        foreach pin_name [lsort -unique $pin_names] {
            set pin [get_pins $pin_name]
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm ne "" && $iterm ne "NULL" && ![$iterm isOutputSignal]} {
                lappend loads $iterm
                lappend load_pins $pin
            }
        }
        if {[llength $loads]} {
            set sum_x 0
            set sum_y 0
            foreach iterm $loads {
                lassign [iterm_xy $iterm] x y
                incr sum_x $x
                incr sum_y $y
            }
            set x [expr {$sum_x / [llength $loads]}]
            set y [expr {$sum_y / [llength $loads]}]
            insert_buffer -load_pins $load_pins -buffer_cell sg13g2_buf_4 \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name slew_buffer_$count -net_name slew_buffer_${count}_net
            puts "slew buffer: $name, driven by [iterm_name $driver], [llength $loads] far loads buffered at their centre"
        } else {
            lassign [iterm_xy $driver] x y
            insert_buffer -net [get_nets $name] -buffer_cell sg13g2_buf_4 \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name slew_buffer_$count -net_name slew_buffer_${count}_net
            puts "slew buffer: $name, driven by [iterm_name $driver], buffered at the driver"
        }
        incr count
    }
    puts "slew buffers: $count"

    # A net over its capacitance limit takes a stronger buffer beside its
    # driver for all its loads: after the partition's third round a
    # nor2_2 drove 320 fF against 300 over 640 um of wire
    dict for {name pin_names} [slew_violator_pins -max_capacitance] {
        set first [sta::sta_to_db_pin [get_pins [lindex $pin_names 0]]]
        if {$first eq "" || $first eq "NULL"} {
            puts "slew buffer: $name is not a cell pin's net, left"
            continue
        }
        set net [$first getNet]
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq "" || [$net getSigType] eq "CLOCK" || [string match slew_buffer_* [$net getName]]} {
            puts "cap buffer: $name has no cell driver, is a clock net or was buffered above, left"
            continue
        }
        lassign [iterm_xy $driver] x y
        insert_buffer -net [get_nets -of_objects [get_pins [lindex $pin_names 0]]] -buffer_cell sg13g2_buf_8 \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name cap_buffer_$count -net_name cap_buffer_${count}_net
        puts "cap buffer: $name, driven by [iterm_name $driver], buffered at the driver"
        incr count
    }
}

# ----------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------

# The clock tree stage gave the top's clk_core its own trunk, with a tap
# for each partition pin (flow/clock_tree.tcl), and no round moves them.
# ECO_ROOT_TRIM lists clocks whose root delay cells are swapped toward
# the insertion target on the extraction.
if {[info exists ::env(ECO_ROOT_TRIM)] && $::env(ECO_ROOT_TRIM) ne ""} {
    if {[llength $::spef_files] != 4} { error "ECO_ROOT_TRIM needs extracted parasitics" }
    # The partition's root delay cells are whole dlygate4sd3 cells, too
    # coarse for trim_root_delay to take one back, and are swapped among
    # the top's family instead
    if {![info exists delay_family]} {
        set delay_family {sg13g2_buf_8 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
    }
    source flow/clock_trim.tcl
    foreach target $clock_targets {
        lassign $target clock insertion
        if {$clock in $::env(ECO_ROOT_TRIM)} { tune_root_delay $clock $insertion $delay_family }
    }
}

# ECO_SKEW lists clocks, each with a skew target (ns): buffers on the
# paths of the clock's latest flip-flops are resized, and those driving
# its earliest ones made weaker, on the extraction, before the
# data-path steps see the clock
if {[info exists ::env(ECO_SKEW)] && $::env(ECO_SKEW) ne ""} {
    if {[llength $::spef_files] != 4} { error "ECO_SKEW needs extracted parasitics" }
    source flow/clock_trim.tcl
    foreach {clock target} $::env(ECO_SKEW) {
        balance_late_branches $clock $target
        balance_early_leaves $clock $target
    }
}

# ----------------------------------------------------------------------
# Scan port buffers
# ----------------------------------------------------------------------

# Stitching joined the scan ports straight to the chains' end flops, after
# the port buffers went in
set dbu [$block getDbUnitsPerMicron]
set count 0
foreach port [expr {"design" in $steps ? [$block getBTerms] : {}}] {
    set name [$port getName]
    if {![string match scan_in* $name] && ![string match scan_out* $name]} continue
    set net [$port getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match *buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    set box [$port getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    if {[$port getIoType] eq "INPUT"} {
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -location $location \
            -buffer_name scan_port_$count -net_name scan_port_${count}_net
    } else {
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_ports $name] -location $location \
            -buffer_name scan_port_$count -net_name scan_port_${count}_net
    }
    incr count
}
puts "scan port buffers: $count"

# Nets that the repair adds or changes have no extracted parasitics, and
# their global routes are stale until the incremental route ends
read_parasitics

# Slew and capacitance first: long routed nets break the Liberty limits
# that the placement estimate met, by up to 20% at the sign-off's
# extraction, so the repair keeps that margin
set test_pins [get_ports {scan_en test_mode}]
if {"design" in $steps} {
    each_mode { unset_case_analysis $test_pins }
    repair_design -cap_margin 25 -slew_margin 25
    each_mode { set_case_analysis 0 $test_pins }
}

# A repeater that the repair adds drives a net with no extracted wire, so
# it is sized as if for no wire at all: the top's third round left a
# buf_1 on 1,470 um of cfg_wdata[12] at 417 fF against 300. A new buf_1
# or buf_2 whose net spans more than 300 um becomes a buf_4.
set strong [[ord::get_db] findMaster sg13g2_buf_4]
set upsized 0
foreach inst [$block getInsts] {
    if {[info exists master_before([$inst getName])]} { continue }
    if {![regexp {^sg13g2_buf_[12]$} [[$inst getMaster] getName]]} { continue }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} { continue }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [iterm_xy $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double([$block getDbUnitsPerMicron])}]
    if {$span > 300} {
        $inst swapMaster $strong
        incr upsized
    }
}
puts "new repeaters on long nets made buf_4: $upsized"
# Buffer removal on the routed database stopped the incremental global
# route with GRT-0703, so setup repair only sizes and adds
if {"setup" in $steps} {
    repair_timing -setup -repair_tns 100 -max_passes 50 -skip_buffer_removal
}
if {"hold" in $steps} {
    each_mode { unset_case_analysis $test_pins }
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
    each_mode { set_case_analysis 0 $test_pins }
}

# Only new and resized cells may move: the others are locked around the
# legalization and released after it
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [info exists master_before($name)]
        && $master_before($name) eq [[$inst getMaster] getName]} {
        lappend held $inst
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement -max_displacement $max_displacement
foreach inst $held { $inst setPlacementStatus PLACED }
global_route -end_incremental
detailed_route -output_drc $build_dir/${eco_out}_drc.rpt -droute_end_iter 64 -verbose 0

# Antenna rounds: the detailed router's own wires can break a ratio that
# the global route met, and each repair costs another detailed route
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    detailed_route -output_drc $build_dir/${eco_out}_drc.rpt -droute_end_iter 64 -verbose 0
}
filler_placement $fill_cells
global_connect
check_antennas -report_file $build_dir/${eco_out}_antenna.rpt

write_db $build_dir/$eco_out.odb

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
