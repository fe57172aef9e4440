# Spare cells for metal-only changes, placed after global placement in clusters near the
# level's registers. Each cluster is one row of spare gates, a spare flop on the clock and
# one tie cell that holds every spare input low. Outputs stay open.

set block [ord::get_db_block]
set ::spare_db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set reach [expr {$::env(SPARE_REACH) * $dbu}]

proc spare_master {name} {
    set master [$::spare_db findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 930 "spare master $name is not in the libraries"
    }
    return $master
}

# registers of this level
# Hardened blocks and memories are macros and carry their own spares or none.
set registers {}
foreach cell [all_registers -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $registers] == 0} {
    utl::error FLW 931 "no registers found for the spare clusters"
}

# clusters at the register centroid of each grid square
set core [$block getCoreArea]
set squares [dict create]
foreach point $registers {
    lassign $point x y
    set key [list [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]]
    dict lappend squares $key $point
}
set centres {}
foreach key [lsort [dict keys $squares]] {
    set points [dict get $squares $key]
    if {[llength $points] < $::env(SPARE_MIN_REGISTERS)} continue
    set sum_x 0
    set sum_y 0
    foreach point $points {
        lassign $point x y
        incr sum_x $x
        incr sum_y $y
    }
    lappend centres [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# reach of every register
set farthest 0
foreach point $registers {
    lassign $point x y
    set nearest 1e30
    foreach centre $centres {
        lassign $centre cx cy
        set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
    }
    set farthest [expr {max($farthest, $nearest)}]
}
puts [format "spare clusters %d for %d registers, farthest register %.1f um from a cluster" \
    [llength $centres] [llength $registers] [expr {$farthest / $dbu}]]
if {$farthest > $reach} {
    utl::error FLW 932 [format "a register lies %.1f um from the nearest spare cluster, over the reach of %s um" \
        [expr {$farthest / $dbu}] $::env(SPARE_REACH)]
}

# clock of the spare flops
set clock_ports [get_property [lindex [all_clocks] 0] sources]
set clock_net [[$block findBTerm [get_property [lindex $clock_ports 0] full_name]] getNet]

# cells of each cluster
set tie [spare_master $::env(SPARE_TIE)]
set cluster_index 0
set count 0
foreach centre $centres {
    lassign $centre x y
    set prefix [format "spare_%02d" $cluster_index]
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    set tie_inst [odb::dbInst_create $block $tie ${prefix}_tie]
    foreach mterm [$tie getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
            [$tie_inst findITerm [$mterm getName]] connect $tie_net
        }
    }
    set placed [list $tie_inst]
    foreach {name number} $::env(SPARE_CLUSTER) {
        set master [spare_master $name]
        for {set copy 0} {$copy < $number} {incr copy} {
            set inst [odb::dbInst_create $block $master ${prefix}_[regsub {_ASAP7.*} $name ""]_$copy]
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                set iterm [$inst findITerm [$mterm getName]]
                if {[$mterm getSigType] eq "CLOCK"} {
                    $iterm connect $clock_net
                } else {
                    $iterm connect $tie_net
                }
            }
            lappend placed $inst
        }
    }

    # one row, centred on the centroid; legal placement follows
    set width 0
    foreach inst $placed {
        incr width [[$inst getMaster] getWidth]
    }
    set left [expr {$x - $width / 2}]
    foreach inst $placed {
        $inst setLocation $left $y
        $inst setPlacementStatus PLACED
        incr left [[$inst getMaster] getWidth]
        # Repairs must leave the spare gates and ties as they are. The flops stay free,
        # because the tree builder stops on a sink that it may not touch.
        if {![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
        }
        incr count
    }
    $tie_net setDoNotTouch 1
    incr cluster_index
}
global_connect
puts "spare cells $count in $cluster_index clusters"
