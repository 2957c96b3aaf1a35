# ----------------------------------------------------------------------
# check_sdc_view.tcl   Resolved SDC read back in a fresh session
# ----------------------------------------------------------------------

source flow/stage.tcl

set corner    $::env(CORNER)
set spef      $::env(SPEF_FILE)
set view      $::env(VIEW_FILE)

# ----------------------------------------------------------------------
# Text of the view
# ----------------------------------------------------------------------

# Nothing may lead back to the sign-off command or the build folder
set channel [open $view]
set text [read $channel]
close $channel
foreach {pattern name} {
    {(?n)^[ \t]*source\M}  "a source command"
    {/opt/signoff}          "the sign-off command's folder"
    {\mbuild/}              "a build folder path"
    {\mat_mean_arrival\M}   "at_mean_arrival"
} {
    if {[regexp -- $pattern $text found]} { error "$view holds $name: '$found'" }
}

# Statements without comments, continuations joined, sorted
proc statements {text} {
    set joined [string map [list \\\n " "] $text]
    set lines {}
    foreach line [split $joined \n] {
        set line [regsub -all {\s+} [string trim $line] " "]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend lines $line
    }
    lsort $lines
}

# ----------------------------------------------------------------------
# Same netlist, Liberty and extraction, then the view alone
# ----------------------------------------------------------------------

read_db $build_dir/final.odb
read_corner $corner
read_constraints $view
read_spef $spef

# ----------------------------------------------------------------------
# Slack against the committed constraints
# ----------------------------------------------------------------------

set channel [open $::env(SLACK_FILE)]
set ports {}
foreach line [split [string trim [read $channel]] \n] {
    switch -- [lindex $line 0] {
        worst { set worst [lrange $line 1 2] }
        port  { dict set ports [lindex $line 1] [lrange $line 2 3] }
    }
}
close $channel
if {![info exists worst] || ![dict size $ports]} {
    error "$::env(SLACK_FILE) holds no slack of the committed constraints"
}
set committed_file sdc/${level}_$::env(MODE).sdc

set figures {}
foreach side {setup hold} path_delay {max min} expected $worst {
    set resolved [expr {[sta::worst_slack_cmd $path_delay] * 1e9}]
    if {abs($resolved - $expected) > 1e-3} {
        error [format "%s: worst %s slack %.4f ns, %.4f ns with %s" $view $side $resolved $expected $committed_file]
    }
    lappend figures [format "%s %.4f ns (%+.3f ps)" $side $resolved [expr {($resolved - $expected) * 1e3}]]
}

# A port delay that is off (a clk_fe latency of another corner, say)
# may leave the worst slack alone, so every port is held to its own
set differing {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![dict exists $ports $name]} {
        lappend differing "$name has no slack in the committed session"
        continue
    }
    foreach side {setup hold} property {slack_max slack_min} expected [dict get $ports $name] {
        set found [get_property $port $property]
        if {$found eq $expected} continue
        if {[string is double -strict $found] && [string is double -strict $expected]
            && abs($found - $expected) <= 1e-3} continue
        lappend differing "$name $side slack $found ns, $expected ns"
    }
}
if {[llength [get_ports *]] != [dict size $ports]} {
    lappend differing "[llength [get_ports *]] ports, [dict size $ports] in the committed session"
}
if {[llength $differing]} {
    error "$view: [llength $differing] port slacks differ from $committed_file at $corner, first [join [lrange $differing 0 4] {; }]"
}

# ----------------------------------------------------------------------
# Constraints as the timer holds them
# ----------------------------------------------------------------------

# Written again from this session, the view must give back its own
# statements, so that nothing was dropped or changed on the way in
set again $view.again
write_sdc -no_timestamp -digits 4 $again
set channel [open $again]
set rewritten [read $channel]
close $channel
file delete $again

set own [statements $text]
set back [statements $rewritten]
if {$own ne $back} {
    set missing [lmap line $own { expr {$line in $back ? [continue] : $line} }]
    set added [lmap line $back { expr {$line in $own ? [continue] : $line} }]
    error "$view read back differs, lost [llength $missing] and gained [llength $added] statements: [lindex [concat $missing $added] 0]"
}

puts "check_sdc_view: $view reads back clean, [llength $own] statements, [dict size $ports] port slacks and worst [join $figures {, }] against the committed SDC at $corner"
