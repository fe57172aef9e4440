set failures {}

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# constraints
# Every pattern of an object query is tried on its own while the constraints are read. One
# that finds nothing, without -quiet, is a constraint that matches nothing.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::counted_$command
    proc ::$command {args} [string map [list @ $command] {
        set options {}
        set patterns {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {$word in {-filter -of_objects -hsc}} {
                lappend options $word [lindex $args [incr index]]
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        if {"-quiet" ni $options} {
            foreach pattern $patterns {
                if {[llength [::counted_@ {*}$options -quiet $pattern]] == 0} {
                    lappend ::unmatched "@ $pattern"
                }
            }
        }
        return [::counted_@ {*}$args]
    }]
}
if {$::env(CHECK_MODE) ne "flow"} {
    set ::SIGNOFF_MODE $::env(CHECK_MODE)
}
read_sdc $::env(CHECK_SDC)
foreach query $::unmatched {
    lappend failures "constraint matches nothing: $query"
}

with_output_to_variable setup { check_setup -verbose }
if {[string trim $setup] ne ""} {
    lappend failures "check_setup is not clean:\n$setup"
}

# macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]
for {set index 0} {$index < [llength $macros]} {incr index} {
    set macro [lindex $macros $index]
    set name [$macro getName]
    set box [$macro getBBox]
    if {![$macro isPlaced]} {
        lappend failures "macro $name is not placed"
        continue
    }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed ([$macro getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$macro getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other [lrange $macros [expr {$index + 1}] end] {
        set box2 [$other getBBox]
        if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
}

# supplies
# Before legal placement cells do not touch the rails, so the grid itself is checked
# with -floorplanning, and each supply pin by its net.
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        set type [[$pin getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend failures "supply pin [$inst getName]/[[$pin getMTerm] getName] is not on a $type net"
        }
    }
}
set supplies [lmap net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    $net getName
}]
if {[llength $supplies] == 0} {
    lappend failures "the design has no supply net"
}
foreach net $supplies {
    set options {}
    if {$::env(CHECK_LEGAL) ne "1"} {
        lappend options -floorplanning
    }
    if {[catch {check_power_grid -net $net {*}$options} message]} {
        lappend failures "supply net $net fails check_power_grid: $message"
    }
}

# verdict
foreach failure $failures {
    puts "FAIL $failure"
}
puts "[llength $failures] failures, [llength $macros] macros, [llength $supplies] supply nets, mode $::env(CHECK_MODE)"
exit [expr {[llength $failures] > 0}]
