foreach lib $::env(MECO_LIBS) {
    read_liberty $lib
}
read_db $::env(MECO_DB)
set block [ord::get_db_block]

# cells before the edit
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# router DRC count, from its report of violations
proc drc_count {report} {
    detailed_route -check_only -output_drc $report
    set channel [open $report]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}
set drc_before [drc_count $::env(MECO_DRC_BEFORE)]

# reconnection
# Spare gates and their tie nets carry dont_touch, which also bars a change of their pins,
# so it is lifted for each pin and set again after it. The bindings are the spares' pins and
# the dead gates' inputs that go to the tie nets.
global_route -start_incremental
set changed [dict create]
set cut [dict create]
set lines {}
foreach binding $::env(MECO_BINDING) {
    set channel [open $binding]
    set pins 0
    foreach line [split [read $channel] "\n"] {
        lappend lines $line
        if {[lindex $line 0] eq "connect"} {
            incr pins
        }
    }
    close $channel
    puts "metal eco: $pins pins from $binding"
}
foreach line $lines {
    if {[llength $line] == 0} continue
    switch [lindex $line 0] {
        net {
            if {[$block findNet [lindex $line 1]] ne "NULL"} {
                utl::error FLW 950 "net [lindex $line 1] is already in the layout"
            }
            set net [odb::dbNet_create $block [lindex $line 1]]
            $net setSigType SIGNAL
            dict set changed [$net getName] 1
        }
        connect {
            lassign $line - inst_name pin_name net_name
            set inst [$block findInst $inst_name]
            set net [$block findNet $net_name]
            if {$inst eq "NULL" || $net eq "NULL"} {
                utl::error FLW 951 "no instance $inst_name or net $net_name in the layout"
            }
            set iterm [$inst findITerm $pin_name]
            set old [$iterm getNet]
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            if {$old ne "NULL"} {
                set old_held [$old isDoNotTouch]
                $old setDoNotTouch 0
                $iterm disconnect
                $old setDoNotTouch $old_held
                dict set changed [$old getName] 1
                dict set cut [$old getName] 1
            }
            set net_held [$net isDoNotTouch]
            $net setDoNotTouch 0
            $iterm connect $net
            $net setDoNotTouch $net_held
            $inst setDoNotTouch $held
            dict set changed $net_name 1
        }
        default {
            utl::error FLW 952 "cannot read the binding line: $line"
        }
    }
}

# routing of the changed nets alone
# Every other signal net is held under dont_touch with its wire marked FIXED, because the
# router moves dont_touch wires to make way (one M2 segment of a neighbour, seen with 18 nets
# routed whole). Nets that lost a pin are routed anew, because their old wire would reach a
# pin of another net. Nets that only gained a pin keep their wire and get a branch.
set held_nets {}
set freed_nets {}
set fixed_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $cut [$net getName]]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    if {[dict exists $changed [$net getName]]} {
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend freed_nets $net
        }
    } elseif {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
    if {![dict exists $changed [$net getName]] && [$net getWireType] eq "ROUTED"} {
        $net setWireType FIXED
        lappend fixed_nets $net
    }
}

# changed nets spaced
# The changed nets join spares that lie up to 26 um apart behind x1 drivers, so their wires
# get double spacing to cut their coupling to neighbours on the same layer.
create_ndr -name eco_spaced -spacing {M2:M6 *2}
foreach name [dict keys $changed] {
    assign_ndr -ndr eco_spaced -net $name
}
set_routing_layers -signal $::env(MECO_LAYERS)
global_route -end_incremental
lassign [split $::env(MECO_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -no_timing
foreach net $held_nets {
    $net setDoNotTouch 0
}
foreach net $freed_nets {
    $net setDoNotTouch 1
}
foreach net $fixed_nets {
    $net setWireType ROUTED
}

# checks
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {![dict exists $places $name] || [dict get $places $name] ne $now} {
        incr moved
    }
}
set added [expr {[llength [$block getInsts]] - [dict size $places]}]
set drc_after [drc_count $::env(MECO_DRC)]
set faults [eval $::env(MECO_WIRING_CHECK)]
set channel [open $::env(MECO_NETS) w]
puts $channel [join [lsort [dict keys $changed]] "\n"]
close $channel
puts "metal eco: [dict size $changed] nets changed, $added cells added, $moved cells moved or changed"
puts "metal eco: router DRC count $drc_before before, $drc_after after, $faults wiring faults"
if {$added != 0 || $moved != 0} {
    utl::error FLW 953 "the edit added $added cells and moved or changed $moved; a metal-only change may do neither"
}
if {$faults != 0} {
    utl::error FLW 954 "the edit left $faults wiring faults (opens, dead ends or rings)"
}

# spares at router violations
# Beside held wires the router can leave a violation between the pins of a bound spare. Such
# spares are listed for the binding to pass over, and no database is written.
if {$drc_after > $drc_before} {
    set channel [open $::env(MECO_DRC)]
    set report [read $channel]
    close $channel
    set dbu [$block getDbUnitsPerMicron]
    set near [expr {round(0.3 * $dbu)}]
    set spares [dict create]
    foreach {- sources x1 y1 x2 y2} [regexp -all -inline {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $report] {
        foreach source [regexp -all -inline {net:(\S+)} $sources] {
            if {[string match net:* $source]} continue
            set net [$block findNet $source]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set box [$inst getBBox]
                if {[string match spare_* [$inst getName]] \
                        && [$box xMin] - $near <= $x2 * $dbu && [$box xMax] + $near >= $x1 * $dbu \
                        && [$box yMin] - $near <= $y2 * $dbu && [$box yMax] + $near >= $y1 * $dbu} {
                    dict set spares [$inst getName] 1
                }
            }
        }
    }
    if {[dict size $spares] == 0 || ![info exists ::env(MECO_AVOIDED)]} {
        utl::error FLW 955 "the edit left [expr {$drc_after - $drc_before}] router violations, at spares: [dict keys $spares]"
    }
    set channel [open $::env(MECO_AVOIDED) a]
    puts $channel [join [dict keys $spares] "\n"]
    close $channel
    puts "metal eco: router violations at [join [dict keys $spares] {, }], which the next binding passes over"
} else {
    write_db $::env(MECO_OUT_DB)
}
