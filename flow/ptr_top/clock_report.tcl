foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(CLOCK_PARASITICS) eq "extracted"} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set clock_port [$block findBTerm clk]

# Depth of a pin in the tree: the buffers and inverters between it and the clock port.
proc tree_depth {iterm port} {
  set depth 0
  set net [$iterm getNet]
  while {[llength [$net getBTerms]] == 0 || [lindex [$net getBTerms] 0] ne $port} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return -1
    }
    set input ""
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getMTerm] getSigType] ni {POWER GROUND}} {
        set input $pin
      }
    }
    if {$input eq ""} {
      return -1
    }
    set net [$input getNet]
    incr depth
  }
  return $depth
}

proc arrival {name edge} {
  return [get_property [get_pins $name] arrival_${edge}_rise]
}

# clock sinks by group
set groups [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
    if {[string match SDFH* $master] && $pin eq "CLK"} {
      set group "top registers"
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      set group "top clock gates"
    } elseif {$master in {fakeregfile_128x64 fakeram_256x128} && $pin in {clk wclk rclk}} {
      set group "memory clock pins"
    } elseif {$master eq "ptr_tile" && $pin eq "clk"} {
      set group "tile clock pins"
    } else {
      continue
    }
    dict lappend groups $group [list [$inst getName]/$pin [tree_depth $iterm $clock_port]]
  }
}

puts "clock report, corner $::env(CLOCK_CORNER), [expr {$::env(CLOCK_PARASITICS) eq "extracted" ? "extracted" : "estimated"}] wires, times in ps"
puts ""
puts [format "%-22s %6s %8s %8s %8s %8s %6s" group sinks early late_min late_mean late_max skew]
set all_late {}
foreach group {"top registers" "top clock gates" "memory clock pins" "tile clock pins"} {
  if {![dict exists $groups $group]} continue
  set early {}
  set late {}
  set untimed {}
  foreach entry [dict get $groups $group] {
    set name [lindex $entry 0]
    set value [arrival $name max]
    if {![string is double -strict $value]} {
      lappend untimed $name
      continue
    }
    lappend early [arrival $name min]
    lappend late $value
  }
  if {[llength $untimed] > 0} {
    puts "$group: [llength $untimed] sinks without a clock arrival, such as [lindex $untimed 0]"
  }
  if {[llength $late] == 0} continue
  set late [lsort -real $late]
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  puts [format "%-22s %6d %8.1f %8.1f %8.1f %8.1f %6.1f" $group [llength $late] \
    [lindex [lsort -real $early] 0] [lindex $late 0] $mean [lindex $late end] [expr {[lindex $late end] - [lindex $late 0]}]]
  dict set late_by_group $group $late
}

# The tile's registers are clocked later than its pin by the tree inside it, which its
# timing view gives as the clock tree path.
if {[dict exists $groups "tile clock pins"]} {
  set inside {}
  foreach entry [dict get $groups "tile clock pins"] {
    set name [lindex $entry 0]
    set pin_late [arrival $name max]
    set slew [get_property [get_pins $name] slew_max_rise]
    lappend inside [list $name $pin_late $slew]
  }
  puts ""
  puts "tile clock pins: arrival at the pin and its slew; the view adds its own clock tree path"
  foreach entry [lsort -index 0 -dictionary $inside] {
    puts [format "  %-22s arrival %7.1f  slew %6.1f" {*}$entry]
  }
}

# by depth of the tree
puts ""
puts [format "%-6s %-22s %6s %8s %8s %6s" depth group sinks late_min late_max skew]
foreach group [dict keys $groups] {
  set by_depth [dict create]
  foreach entry [dict get $groups $group] {
    lassign $entry name depth
    set value [arrival $name max]
    if {[string is double -strict $value]} {
      dict lappend by_depth $depth $value
    }
  }
  foreach depth [lsort -integer [dict keys $by_depth]] {
    set late [lsort -real [dict get $by_depth $depth]]
    puts [format "%-6d %-22s %6d %8.1f %8.1f %6.1f" $depth $group [llength $late] \
      [lindex $late 0] [lindex $late end] [expr {[lindex $late end] - [lindex $late 0]}]]
  }
}

puts ""
report_clock_latency -digits 1
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_clock_skew -include_internal_latency -digits 1
