# ----------------------------------------------------------------------
# stage.tcl   Settings and views shared by the OpenROAD stages
# ----------------------------------------------------------------------

source flow/paths.tcl
set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/$level/config.tcl

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# Liberty of one corner: kit cells, SRAMs and hardened partitions
proc read_corner {corner} {
    global extra_liberty
    foreach file [concat [cell_liberty $corner] [sram_liberty $corner]] { read_liberty $file }
    if {[info exists extra_liberty($corner)]} {
        foreach file $extra_liberty($corner) { read_liberty $file }
    }
}

proc read_views {} {
    global tech_lef cell_lef extra_lefs
    read_lef $tech_lef
    read_lef $cell_lef
    foreach file [sram_lefs] { read_lef $file }
    foreach file $extra_lefs { read_lef $file }
}

# Fail on any warning that the constraints raise while read, so that a
# name which matches nothing stops the flow
proc read_constraints {file} {
    utl::teeStringBegin
    set code [catch { read_sdc $file } message]
    set log [utl::teeStringEnd]
    if {$code} { error "reading $file: $message" }
    if {[regexp -line {^\[WARNING [^\n]*} $log found]} {
        error "reading $file: $found"
    }
}

# Unconstrained endpoints, unclocked registers, missing input delays,
# loops and multiple clocks all stop the flow
proc require_clean_setup {} {
    utl::teeStringBegin
    check_setup -verbose
    set log [string trim [utl::teeStringEnd]]
    if {$log ne ""} { error "check_setup is not clean" }
}

proc load_stage {db} {
    global sdc_func
    read_db $db
    read_corner slow
    read_constraints $sdc_func
}

# Slow and fast together, for repair at both corners
proc load_corners {db} {
    global sdc_func extra_liberty
    read_db $db
    define_corners slow fast
    foreach corner {slow fast} {
        foreach file [concat [cell_liberty $corner] [sram_liberty $corner]] { read_liberty -corner $corner $file }
        if {[info exists extra_liberty($corner)]} {
            foreach file $extra_liberty($corner) { read_liberty -corner $corner $file }
        }
    }
    read_constraints $sdc_func
}
