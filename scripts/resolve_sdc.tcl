# ----------------------------------------------------------------------
# resolve_sdc.tcl   Hand-off SDC of one level and mode
# ----------------------------------------------------------------------

source flow/stage.tcl

set mode      $::env(MODE)
set corner    $::env(CORNER)
set spef      $::env(SPEF_FILE)
set view      $::env(VIEW_FILE)
set sdc_file  sdc/${level}_$mode.sdc

# ----------------------------------------------------------------------
# Routed level at the corner
# ----------------------------------------------------------------------

read_db $build_dir/final.odb
read_corner $corner
read_spef $spef

# ----------------------------------------------------------------------
# Committed constraints, as the sign-off command reads them
# ----------------------------------------------------------------------

# The port delays are measured on the propagated tree, so the extraction
# must be in place before the SDC is read. The SDC's output loads then
# need the SPEF once more, or OpenSTA leaves them out of those nets.
set ::clock_tree_built 1
read_constraints $sdc_file
read_spef $spef

# Worst slack and the slack at every port in ns, for the read-back
set record [open $::env(SLACK_FILE) w]
puts $record "worst [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]"
set ports [lsort -index 0 [lmap port [get_ports *] { list [get_full_name $port] $port }]]
foreach entry $ports {
    lassign $entry name port
    puts $record "port $name [get_property $port slack_max] [get_property $port slack_min]"
}
close $record

# ----------------------------------------------------------------------
# Resolved view
# ----------------------------------------------------------------------

set body $view.body
write_sdc -no_timestamp -digits 4 $body

# The committed file's banner, under the view's own name
set channel [open $sdc_file]
set banner [lrange [split [read $channel] \n] 0 2]
close $channel
set name [file tail [regsub {\.new$} $view {}]]
lset banner 1 [string map [list [file tail $sdc_file] $name] [lindex $banner 1]]

set channel [open $body]
set text [read $channel]
close $channel
file delete $body

set channel [open $view w]
puts $channel [join $banner \n]
puts $channel "# Written by scripts/resolve_sdc.tcl from $sdc_file on the final"
puts $channel "# layout and its extraction at the $corner corner"
puts $channel ""
puts -nonewline $channel $text
close $channel
