define_corners slow fast
foreach lib $::env(TIMING_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(TIMING_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(TIMING_DB)

# constraints and parasitics, as in sign-off's functional mode
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# the changed registers' inputs, named in the cone's port map
set label $::env(TIMING_LABEL)
if {[info exists ::env(TIMING_CONE)]} {
    set channel [open $::env(TIMING_CONE)]
    set outputs [regexp -all -inline {"instance":\s*"([^"]+)",\s*"pin":\s*"([^"]+)"} [read $channel]]
    close $channel
    if {[llength $outputs] == 0} {
        utl::error FLW 960 "$::env(TIMING_CONE) names no register input"
    }
    foreach {- instance pin_name} $outputs {
        set pin [get_pins $instance/$pin_name]
        foreach corner {slow fast} {
            set figures {}
            foreach delay {max min} {
                set ends [find_timing_paths -to $pin -path_delay $delay -corner $corner]
                lappend figures [format %.1f [get_property [lindex $ends 0] slack]]
            }
            puts "eco timing $label [get_full_name $pin] $corner: setup [lindex $figures 0] ps, hold [lindex $figures 1] ps"
        }
        report_checks -to $pin -path_delay max -scenes slow -digits 1
        report_checks -to $pin -path_delay min -scenes fast -digits 1
    }
}

# setup slack of every net at its driver, for the cut points and the binding
if {[info exists ::env(TIMING_SLACKS)]} {
    set slacks [open $::env(TIMING_SLACKS) w]
    foreach net [get_nets *] {
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] == 0} {
            set drivers [get_ports -quiet [get_full_name $net]]
        }
        if {[llength $drivers] == 0} continue
        set slack 1e9
        foreach driver $drivers {
            set slack [expr {min($slack, [get_property $driver slack_max])}]
        }
        puts $slacks [format "%s %.1f" [get_full_name $net] $slack]
    }
    close $slacks
}

# the whole tile
foreach corner {slow fast} {
    puts [format "eco timing %s tile %s: setup %.1f ps, hold %.1f ps" $label $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
set setup [worst_slack -max -corner slow]
set hold [worst_slack -min -corner fast]
if {[info exists ::env(TIMING_FIGURES)]} {
    set channel [open $::env(TIMING_FIGURES) w]
    puts $channel "$setup $hold"
    close $channel
}

# against the base: setup at SS and hold at FF may fall by the margin at most
if {[info exists ::env(TIMING_BASE)]} {
    set channel [open $::env(TIMING_BASE)]
    lassign [read $channel] base_setup base_hold
    close $channel
    puts [format "eco timing %s against the base: setup %+.1f ps, hold %+.1f ps, margin %s ps" $label \
        [expr {$setup - $base_setup}] [expr {$hold - $base_hold}] $::env(TIMING_MARGIN)]
    if {$setup < $base_setup - $::env(TIMING_MARGIN) || $hold < $base_hold - $::env(TIMING_MARGIN)} {
        utl::error FLW 961 [format "setup %.1f ps at SS or hold %.1f ps at FF fell more than %s ps below the base (%.1f, %.1f ps)" \
            $setup $hold $::env(TIMING_MARGIN) $base_setup $base_hold]
    }
}
