set block [ord::get_db_block]

# ungated nets of the register tree
# They are walked from the clock port through the tree's buffers. A leaf drives scan
# flop clock pins, and its driver's place stands for the net.
set parent [dict create]
set leaves {}
set queue [list [$block findNet clk]]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set flops 0
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {![$pin isInputSignal]} continue
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ![dict exists $parent [$output getName]]} {
        dict set parent [$output getName] $net
        lappend queue $output
      }
    } elseif {[string match SDFH* $master] && [[$pin getMTerm] getName] eq "CLK"} {
      incr flops
    }
  }
  if {$flops > 0 && [dict exists $parent [$net getName]]} {
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        lappend leaves [list $net {*}[lrange [$pin getAvgXY] 1 2]]
      }
    }
  }
}
if {[llength $leaves] == 0} {
  utl::error FLW 932 "the clock tree has no ungated leaf nets"
}

# spare flops onto their nearest leaf
foreach pin $::spare_clock_pins {
  lassign [$pin getAvgXY] - x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $nearest} {
      set best $net
      set nearest $distance
    }
  }
  $pin connect $best
}
utl::info FLW 937 "hung [llength $::spare_clock_pins] spare flops on their nearest leaves"

# memories onto the tree
# Each memory gets a buffer of its own, fed from the net two levels above its nearest
# leaf, so it is clocked about one buffer delay before the registers around it. That
# gives its inputs most of their 50 ps of hold without hold buffers, costs the write paths
# as much setup, and leaves the leaf nets and their registers as the tree builder made them.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set memories [dict create]
foreach pin $::memory_clock_pins {
  dict lappend memories [[$pin getInst] getName] $pin
}
dict for {name pins} $memories {
  lassign [[lindex $pins 0] getAvgXY] - x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $nearest} {
      set best $net
      set nearest $distance
    }
  }
  set source $best
  for {set level 0} {$level < 2 && [dict exists $parent [$source getName]]} {incr level} {
    set source [dict get $parent [$source getName]]
  }

  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_memory_[regsub -all {[^A-Za-z0-9]+} $name _]"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  set net [odb::dbNet_create $block "[$buffer getName]_net"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  utl::info FLW 933 "$name on [$buffer getName], fed from [$source getName]"
}
# freeze registers onto a branch of their own
# The carrier-recovery freeze inputs enter on the east edge and are captured by eight
# registers that the tree builder puts on its deepest leaves there. Their budget leaves
# the least hold of any input: a 0 ps minimum delay against the reference register, with
# the capture clock late at every corner and no common-path credit against a reference
# pin. Hold buffers can't cure it, since the same paths have the least setup of any input
# (65% of the period outside). The registers get a buffer of their own, fed from the net
# FREEZE_CLOCK_LEVELS levels above their leaf, so that they are clocked earlier than the
# registers around them by about a buffer delay: hold gains and setup pays the same.
set freeze_registers {}
foreach bterm [$block getBTerms] {
  if {![string match cr_freeze* [$bterm getName]]} continue
  set queue [list [$bterm getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$pin getMTerm] getName] eq "D"} {
        lappend freeze_registers $inst
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
}
if {[llength $freeze_registers] != 8} {
  utl::error FLW 934 "found [llength $freeze_registers] freeze registers, not 8"
}
# One buffer for the registers of each leaf, beside them, since the registers lie at the
# north and the south end of the edge.
set groups [dict create]
foreach inst $freeze_registers {
  dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
}
set count 0
dict for {leaf members} $groups {
  set x 0
  set y 0
  foreach inst $members {
    lassign [[$inst findITerm CLK] getAvgXY] - px py
    set x [expr {$x + $px / double([llength $members])}]
    set y [expr {$y + $py / double([llength $members])}]
  }
  set source [$block findNet $leaf]
  for {set level 0} {$level < $::env(FREEZE_CLOCK_LEVELS) && [dict exists $parent [$source getName]]} {incr level} {
    set source [dict get $parent [$source getName]]
  }
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_freeze_$count]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  set net [odb::dbNet_create $block clkbuf_freeze_${count}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach inst $members {
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $net
  }
  utl::info FLW 935 "[llength $members] freeze registers of $leaf on [$buffer getName], fed from [$source getName]"
  incr count
}

global_connect
detailed_placement

# The port budgets count from the mean clock arrival of the built tree, so the
# constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# repair against the built tree
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
