# Stitch the scan flops into one chain per scan_in/scan_out pair, by location after the
# first global placement. The flops are cut into as many strips of equal count as there
# are chains, west to east. Each chain climbs the west half of its strip and comes back
# down the east half, so both of its ends lie at the south edge, where the scan pins are.
# SDFH has only QN, so every stage of a chain inverts.

set block [ord::get_db_block]
set chain_count [llength [get_ports scan_in*]]
if {$chain_count != [llength [get_ports scan_out*]]} {
    utl::error FLW 910 "scan_in and scan_out differ in width"
}

# flops by location
set flops {}
foreach cell [get_cells -filter "ref_name =~ SDFH*"] {
    set inst [sta::sta_to_db_inst $cell]
    if {![$inst isPlaced]} {
        utl::error FLW 911 "[$inst getName] is not placed"
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flops [lsort -integer -index 1 $flops]
set flop_count [llength $flops]

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $chain_count}]
    set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set order [concat \
        [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
        [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]

    # scan input
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $net
    }

    # flop to flop
    foreach entry $order {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $net
        }
    }

    # scan output, with the tie cell of the RTL's constant removed
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
        foreach pin [$old getITerms] {
            set driver [$pin getInst]
            if {[string match TIE* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    $port connect $net

    utl::info FLW 912 "scan chain $chain: [llength $order] flops"
}
