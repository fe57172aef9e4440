# The top's own chains are the scan_in ports that reach nothing in the netlist, the tiles'
# chains being wired through in the RTL. Flops are cut into one strip a chain, west to east.
# Each chain snakes up the west half of its strip in rows and back down the east half, so
# both of its ends lie at the south edge beside the scan pins. SDFH has only QN, so every
# stage inverts.

set block [ord::get_db_block]

set chains {}
foreach port [lsort -dictionary [lmap scan_port [get_ports scan_in*] {get_full_name $scan_port}]] {
  set net [[$block findBTerm $port] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    regexp {\[(\d+)\]} $port -> index
    lappend chains $index
  }
}
if {[llength $chains] == 0} {
  utl::error FLW 920 "no free scan_in port for the top's chains"
}

# flops by location
set flops {}
foreach cell [get_cells -filter "ref_name =~ SDFH*"] {
  set inst [sta::sta_to_db_inst $cell]
  if {![$inst isPlaced]} {
    utl::error FLW 921 "[$inst getName] is not placed"
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flops [lsort -integer -index 1 $flops]
set flop_count [llength $flops]

# rows of ten cell rows, taken in turn left to right and right to left
proc snake {flops row_height climbing} {
  set rows [dict create]
  foreach entry $flops {
    dict lappend rows [expr {[lindex $entry 2] / $row_height}] $entry
  }
  set keys [lsort -integer [dict keys $rows]]
  if {!$climbing} {
    set keys [lreverse $keys]
  }
  set order {}
  set forward 1
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $rows $key]]
    lappend order {*}[expr {$forward ? $row : [lreverse $row]}]
    set forward [expr {!$forward}]
  }
  return $order
}

set row_height [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set chain_count [llength $chains]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set index [lindex $chains $chain]
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set order [concat [snake [lrange $strip 0 [expr {$half - 1}]] $row_height 1] \
                    [snake [lrange $strip $half end] $row_height 0]]

  # scan input
  set port [$block findBTerm "scan_in\[$index\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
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
  set port [$block findBTerm "scan_out\[$index\]"]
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

  utl::info FLW 922 "scan chain $index: [llength $order] flops"
}
