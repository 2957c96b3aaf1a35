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
set expected [read $channel]
close $channel

set figures {}
foreach {side path_delay} {setup max hold min} {
    set committed [dict get $expected $side]
    set resolved [expr {[sta::worst_slack_cmd $path_delay] * 1e9}]
    if {abs($resolved - $committed) > 1e-3} {
        error [format "%s: worst %s slack %.4f ns, %.4f ns with %s" $view $side $resolved $committed sdc/${level}_$::env(MODE).sdc]
    }
    lappend figures [format "%s %.4f ns (%+.3f ps)" $side $resolved [expr {($resolved - $committed) * 1e3}]]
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

puts "check_sdc_view: $view reads back clean, [llength $own] statements, worst [join $figures {, }] against the committed SDC at $corner"
