define_corners slow fast typical
foreach corner {slow fast typical} {
    foreach lib $::env(ECO_[string toupper $corner]_LIBS) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]

# parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
foreach corner {slow fast typical} {
    read_spef -corner $corner $::env(ECO_SPEF)
}

# constraints
# Sign-off's functional mode, with scan_en held low. The port budgets count from the built
# tree, and the loads that the constraints set are timed right only once the parasitics
# are read again.
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast typical} {
    read_spef -corner $corner $::env(ECO_SPEF)
}

set report [open $::env(ECO_REPORT) w]

proc flavour {master} {
    if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem suffix]} {
        return [list $stem $suffix]
    }
    return {}
}

proc slacks {} {
    set figures {}
    foreach corner {slow fast} {
        lappend figures [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]
    }
    return $figures
}

proc leakage_mw {} {
    set file [file join [file dirname $::env(ECO_REPORT)] power.json]
    report_power -corner typical -format json -digits 5 > $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp {"Total":\s*\{[^\}]*"leakage":\s*([-0-9.eE+]+)} $text -> watts]} {
        error "$file has no total leakage"
    }
    return [expr {$watts * 1e3}]
}

# TT leakage, Vt mix and worst slacks, as one report section
proc summary {label} {
    set counts [dict create SL 0 L 0 R 0]
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {[llength [get_lib_cells -quiet */$master]] == 0} continue
        set name [flavour $master]
        if {$name ne ""} {
            dict incr counts [lindex $name 1]
        }
    }
    set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
    lassign [slacks] setup_slow hold_slow setup_fast hold_fast
    set lines [list \
        [format "%s leakage_tt_mw %.5f" $label [leakage_mw]] \
        [format "%s cells %d slvt %d (%.1f%%) lvt %d (%.1f%%) rvt %d (%.1f%%)" $label $total \
            [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}] \
            [dict get $counts L] [expr {100.0 * [dict get $counts L] / $total}] \
            [dict get $counts R] [expr {100.0 * [dict get $counts R] / $total}]] \
        [format "%s setup_ps SS %.1f FF %.1f" $label $setup_slow $setup_fast] \
        [format "%s hold_ps SS %.1f FF %.1f" $label $hold_slow $hold_fast]]
    foreach line $lines {
        puts $line
        puts $::report $line
    }
}

summary before

# limits
# A swap stands only if every worst slack stays at or above its margin, or, where the
# closed layout already sits below that margin, no lower than it was.
set setup_margin $::env(ECO_SETUP_MARGIN_PS)
set hold_margin $::env(ECO_HOLD_MARGIN_PS)
set floors {}
foreach {setup hold} [slacks] {
    lappend floors [expr {min($setup, $setup_margin)}] [expr {min($hold, $hold_margin)}]
}

proc timing_holds {} {
    foreach figure [slacks] floor $::floors {
        if {$figure < $floor} {
            return 0
        }
    }
    return 1
}

# clock network
# The nets are traced from each clock source through buffers, inverters and clock gates up
# to the registers and macros. The timer's is_clock flag missed the top's gated branches.
set clock_cells [dict create]
set pending {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend pending [[$block findBTerm [get_property $source full_name]] getNet]
    }
}
while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $clock_cells [$inst getName]] || [[$inst getMaster] isBlock]} continue
        set master [[$inst getMaster] getName]
        set library_cell [lindex [get_lib_cells -quiet */$master] 0]
        if {$library_cell eq ""} continue
        if {[get_property $library_cell is_sequential] && ![string match ICG* $master]} continue
        dict set clock_cells [$inst getName] 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}
puts "[dict size $clock_cells] cells on the clock network"

# candidates
# Registers, clock gates and every cell on the clock network keep their masters, so the
# tree's latency and the skew at the sinks stay as they were routed. Spare cells are
# dont_touch and keep theirs too.
set candidates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [flavour $master]
    if {$name eq "" || [lindex $name 1] eq "R" || [dict exists $clock_cells [$inst getName]]} continue
    if {[$inst isDoNotTouch]} continue
    set library_cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$library_cell eq "" || [get_property $library_cell is_sequential]} continue
    set slack 1e30
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin direction] eq "output"} {
            set pin_slack [get_property $pin slack_max]
            if {$pin_slack ne "" && $pin_slack < $slack} {
                set slack $pin_slack
            }
        }
    }
    lappend candidates [list [$inst getName] $master $slack]
}
set candidates [lsort -real -decreasing -index 2 $candidates]
puts "[llength $candidates] cells may change threshold voltage"

# swaps
# Each cell goes as far as RVT if timing allows, and an SLVT cell that cannot reach RVT
# tries LVT.
set swapped 0
set reverted 0
foreach item $candidates {
    lassign $item name master
    lassign [flavour $master] stem suffix
    set targets [expr {$suffix eq "SL" ? {R L} : {R}}]
    foreach target $targets {
        if {[llength [get_lib_cells -quiet */$stem$target]] == 0} continue
        replace_cell $name $stem$target
        if {[timing_holds]} {
            incr swapped
            break
        }
        replace_cell $name $master
        incr reverted
    }
}
puts $report "swapped $swapped, reverted $reverted of [llength $candidates] candidates"

summary after
report_check_types -max_slew -max_capacitance -max_fanout -violators
close $report

write_db $::env(ECO_OUT_DB)
