set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "CHECK FAIL $message"
  incr failures
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# flow settings against the locked limits
proc setting {file pattern} {
  set text [read [open $file]]
  if {![regexp -line $pattern $text -> value]} {
    fail "$file sets no value for $pattern"
    return ""
  }
  return $value
}
set top_layer [setting signoff/ptr_top.limits.toml {^top_layer = "(\w+)"}]
set supply_layer [setting signoff/ptr_top.limits.toml {^top_supply_layer = "(\w+)"}]
set flow_top_layer [setting flow/ptr_top/config.mk {^export MAX_ROUTING_LAYER = (\w+)}]
if {$flow_top_layer ne $top_layer} {
  fail "the flow routes up to $flow_top_layer, the limit is $top_layer"
}
set halo_x [setting flow/ptr_top/config.mk {^export MACRO_ROWS_HALO_X = ([\d.]+)}]
set halo_y [setting flow/ptr_top/config.mk {^export MACRO_ROWS_HALO_Y = ([\d.]+)}]

# outline
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set aspect [expr {$die_width / $die_height}]
if {$aspect < 1.9 || $aspect > 2.1} {
  fail "die is [format %.1f $die_width] x [format %.1f $die_height] um, aspect [format %.2f $aspect], not 2:1"
}

# tiles: two rows of four, north row R0, south row mirrored
set tiles [instances_of ptr_tile]
if {[llength $tiles] != 8} {
  fail "[llength $tiles] tiles, not 8"
}
set rows [lsort -unique -integer [lmap tile $tiles {[$tile getBBox] yMin}]]
if {[llength $rows] != 2} {
  fail "tiles stand in [llength $rows] rows, not 2"
} else {
  set south_row [lindex $rows 0]
  set north_row [lindex $rows 1]
  set middle_channel [microns [expr {$north_row - [[[lindex $tiles 4] getBBox] yMax]}]]
  if {$middle_channel > 12.0} {
    fail "middle channel is [format %.3f $middle_channel] um"
  }
}
set index 0
foreach tile $tiles {
  set want_row [expr {$index < 4 ? $north_row : $south_row}]
  set want_orient [expr {$index < 4 ? "R0" : "MX"}]
  if {[[$tile getBBox] yMin] != $want_row || [$tile getOrient] ne $want_orient} {
    fail "[$tile getName] is [$tile getOrient] in the wrong row"
  }
  if {$index % 4 != 0} {
    set west [lindex $tiles [expr {$index - 1}]]
    set channel [microns [expr {[[$tile getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {$channel <= 0 || $channel > 12.0} {
      fail "channel west of [$tile getName] is [format %.3f $channel] um"
    }
  }
  incr index
}

# memories: deskew buffers with their pins east, history memories with theirs west
foreach {master orient count} {fakeregfile_128x64 MY 8 fakeram_256x128 R0 2} {
  set found [instances_of $master]
  if {[llength $found] != $count} {
    fail "[llength $found] instances of $master, not $count"
  }
  foreach inst $found {
    if {[$inst getOrient] ne $orient} {
      fail "[$inst getName] is [$inst getOrient], not $orient"
    }
  }
}

# macros placed and fixed, on the manufacturing grid
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "[$inst getName] is off the manufacturing grid"
  }
  if {![$inst isFixed]} {
    fail "[$inst getName] is not fixed"
  }
}

# keep-outs: no cell within the row halo of a macro
set halo_dx [ord::microns_to_dbu $halo_x]
set halo_dy [ord::microns_to_dbu $halo_y]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_dx && [$box xMin] < [$keep xMax] + $halo_dx &&
        [$box yMax] > [$keep yMin] - $halo_dy && [$box yMin] < [$keep yMax] + $halo_dy} {
      if {[incr intruders] <= 5} {
        fail "[$inst getName] lies within the keep-out of [$macro getName]"
      }
    }
  }
}
if {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells within keep-outs"
}

# utilization: the flow's placement density bounds the cells' share of the free area
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set density [setting flow/ptr_top/config.mk {^export PLACE_DENSITY = ([\d.]+)}]
set free_share [expr {$cell_area / ($core_area - $macro_area)}]
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), cells fill %.1f%% of the free area" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area [expr {100 * $free_share}]]
if {$free_share > $density} {
  fail "cells fill [format %.2f $free_share] of the free area, over the placement density $density"
}

# pin sides and layers
set layers [lmap layer [[ord::get_db_tech] getLayers] {expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]}}]
set top_index [lsearch $layers $top_layer]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "port $name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  if {[lsearch $layers [[$box getTechLayer] getName]] > $top_index} {
    fail "port $name is on [[$box getTechLayer] getName], above $top_layer"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x <= [$die xMin] + 100} {
    set side west
  } elseif {$x >= [$die xMax] - 100} {
    set side east
  } elseif {$y <= [$die yMin] + 100} {
    set side south
  } else {
    set side north
  }
  switch -glob $name {
    in_* { set want west }
    out_* - cr_* { set want east }
    default { set want south }
  }
  if {$side ne $want} {
    fail "port $name is on the $side edge, not the $want"
  } elseif {$want eq "south" && abs($x - $middle) > [ord::microns_to_dbu 30]} {
    fail "port $name is [format %.1f [microns [expr {abs($x - $middle)}]]] um from the middle of the south edge"
  }
}

# supply layers
foreach net {VDD VSS} {
  set found 0
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $supply_layer} {
        set found 1
      }
    }
  }
  if {!$found} {
    fail "$net has no straps on $supply_layer"
  }
}

# scan chains
# The tiles' chains pass straight through from port to tile pin. The top's own chains run
# from the free scan_in ports through scan flops (SI to QN) to scan_out. Buffers, delay
# cells and inverters may stand between them; the shift simulation checks the polarity.
proc repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc sink_pins {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      if {[repeater $inst]} {
        lappend found {*}[sink_pins [[$inst findITerm Y] getNet]]
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc driven_ports {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [repeater [$iterm getInst]]} {
      lappend found {*}[driven_ports [[[$iterm getInst] findITerm Y] getNet]]
    }
  }
  return $found
}

# the scan output among the ports that a net reaches, if any
proc scan_port {net} {
  return [lsearch -inline -glob [driven_ports $net] scan_out*]
}

set chained {}
set chain_limit 1000
for {set index 0} {$index < 37} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    fail "scan_in\[$index\] drives nothing"
    continue
  }
  if {$index < 32} {
    set tile [lindex $tiles [expr {$index / 4}]]
    set want "[$tile getName]/scan_in\[[expr {$index % 4}]\]"
    set sinks [lmap pin [sink_pins $net] {expr {"[[$pin getInst] getName]/[[$pin getMTerm] getName]"}}]
    if {$sinks ne [list $want]} {
      fail "scan_in\[$index\] reaches $sinks, not $want"
    }
    set port [scan_port [[$tile findITerm "scan_out\[[expr {$index % 4}]\]"] getNet]]
    if {$port ne "scan_out\[$index\]"} {
      fail "[$tile getName]/scan_out\[[expr {$index % 4}]\] reaches '$port', not scan_out\[$index\]"
    }
    continue
  }
  set length 0
  while 1 {
    set sinks [lmap pin [sink_pins $net] {expr {[[$pin getMTerm] getName] eq "SI" ? $pin : [continue]}}]
    if {[llength $sinks] != 1} {
      fail "chain $index breaks after $length flops"
      break
    }
    set flop [$sinks getInst]
    if {[dict exists $chained [$flop getName]]} {
      fail "chain $index runs through [$flop getName] twice"
      break
    }
    dict set chained [$flop getName] $index
    incr length
    set net [[$flop findITerm QN] getNet]
    set port [scan_port $net]
    if {$port ne ""} {
      if {$port ne "scan_out\[$index\]"} {
        fail "chain $index ends at $port"
      }
      break
    }
  }
  puts "scan chain $index: $length flops"
  if {$length > $chain_limit} {
    fail "chain $index holds $length flops, over $chain_limit"
  }
}
set flops [llength [lmap inst [$block getInsts] {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]]
if {[dict size $chained] != $flops} {
  fail "[expr {$flops - [dict size $chained]}] of $flops scan flops are on no chain"
}

# flops without scan, allowed only among the spare cells
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set spare [string match $::env(SPARE_PREFIX)* [$inst getName]]
  if {[string match DFF* $master] && !$spare} {
    fail "[$inst getName] is a flop without scan"
  } elseif {[string match SDF* $master] && $spare} {
    fail "spare [$inst getName] is a scan flop"
  }
}

# spare inputs on their tie net, spare clocks on the clock
foreach inst [$block getInsts] {
  if {![string match $::env(SPARE_PREFIX)* [$inst getName]]} continue
  foreach pin [$inst getITerms] {
    if {[$pin getIoType] ne "INPUT" || [$pin getSigType] ni {SIGNAL CLOCK}} continue
    set net [$pin getNet]
    if {$net eq "NULL"} {
      fail "spare input [$inst getName]/[[$pin getMTerm] getName] is open"
    } elseif {[$pin getSigType] eq "CLOCK" && [string match $::env(SPARE_PREFIX)* [$net getName]]} {
      fail "spare clock [$inst getName]/[[$pin getMTerm] getName] is on [$net getName]"
    } elseif {[$pin getSigType] eq "SIGNAL" && ![string match $::env(SPARE_PREFIX)*_low [$net getName]]} {
      fail "spare input [$inst getName]/[[$pin getMTerm] getName] is on [$net getName]"
    }
  }
}

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: pass"
