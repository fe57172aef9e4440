# Hold delay cells of the top by class, and the hold budget of sample paths term by term.
#
# The layout is read from its DEF with the sign-off parasitics of one corner, and the
# functional constraints as sign-off reads them. The delay cells are found by the names
# that the hold repairs give them (hold*), and grouped into chains: a chain runs from the
# first delay cell after a driver to the register, memory or tile pins past it, through
# any buffers and inverters that follow.
#
# Environment: HOLD_LEFS, HOLD_LIBS, HOLD_DEF, HOLD_SPEF, HOLD_SDC, HOLD_CORNER.

foreach lef $::env(HOLD_LEFS) {
  read_lef $lef
}
foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
read_def $::env(HOLD_DEF)
read_spef $::env(HOLD_SPEF)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HOLD_SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_delay_cell {inst} {
  return [string match hold* [$inst getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    return [list port [$bterm getName]]
  }
  return {none {}}
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
        && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The source of a delay cell: the driver ahead of its chain, through any buffers and
# inverters, so that a chain behind a port buffer counts as its port.
proc chain_source {inst} {
  set net [input_net $inst]
  while {1} {
    lassign [driver_of $net] kind what
    if {$kind eq "inst" && ([is_delay_cell $what] || [regexp {^(BUF|HB|INV|CKINV)} [[$what getMaster] getName]])} {
      set net [input_net $what]
      if {$net eq "NULL"} {
        return [list inst $what]
      }
      continue
    }
    return [list $kind $what]
  }
}

# The pins past the end of a delay cell's chain.
proc chain_sinks {inst} {
  set sinks {}
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set cell [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [output_net $cell]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_delay_cell $load] || [regexp {^(BUF|HB|INV|CKINV)} [[$load getMaster] getName]]} {
        lappend queue $load
      } else {
        lappend sinks $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend sinks $bterm
    }
  }
  return $sinks
}

proc port_class {port} {
  if {[regexp {^(in_data|in_valid|in_type|cr_freeze)} $port]} {
    return "input bits"
  }
  if {[regexp {^(scan_in|scan_en|rst_n)} $port]} {
    return "scan and reset inputs"
  }
  return "others"
}

proc sink_class {sinks} {
  set classes {}
  foreach sink $sinks {
    if {[string match *dbBTerm* $sink]} {
      lappend classes "others"
      continue
    }
    set master [[$sink getInst] getMaster]
    switch -- [$master getName] {
      fakeregfile_128x64 { lappend classes "deskew memory inputs" }
      fakeram_256x128 { lappend classes "history memory inputs" }
      ptr_tile { lappend classes "band buses into the tiles" }
      default {
        if {[[$sink getMTerm] getName] eq "SI"} {
          lappend classes "scan chains"
        } else {
          lappend classes "others"
        }
      }
    }
  }
  foreach class {"deskew memory inputs" "history memory inputs" "band buses into the tiles" "scan chains"} {
    if {$class in $classes} {
      return $class
    }
  }
  return "others"
}

# classes
set classes {"input bits" "deskew memory inputs" "history memory inputs" "band buses into the tiles" "scan and reset inputs" "scan chains" "others"}
set count [dict create]
set area [dict create]
set ends [dict create]
foreach class $classes {
  dict set count $class 0
  dict set area $class 0.0
  dict set ends $class {}
}
set masters [dict create]
foreach inst [$block getInsts] {
  if {![is_delay_cell $inst]} continue
  lassign [chain_source $inst] kind what
  set sinks [chain_sinks $inst]
  if {$kind eq "port"} {
    set class [port_class $what]
  } else {
    set class [sink_class $sinks]
  }
  dict incr count $class
  set master [$inst getMaster]
  dict set area $class [expr {[dict get $area $class] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  dict incr masters [$master getName]
  foreach sink $sinks {
    if {[string match *dbBTerm* $sink]} continue
    dict lappend ends $class "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
  }
}

puts "input hold report, corner $::env(HOLD_CORNER), layout $::env(HOLD_DEF)"
puts ""
puts "delay cells by class"
puts [format "%-28s %7s %10s %7s" class cells "area um2" ends]
set total 0
foreach class $classes {
  set pins [lsort -unique [dict get $ends $class]]
  dict set ends $class $pins
  puts [format "%-28s %7d %10.2f %7d" $class [dict get $count $class] [dict get $area $class] [llength $pins]]
  incr total [dict get $count $class]
}
puts [format "%-28s %7d" total $total]
puts ""
puts "delay cells by master"
dict for {name n} $masters {
  puts [format "  %-24s %6d" $name $n]
}

# depth of a clock pin in the tree and the buffer that drives it
proc tree_position {iterm} {
  set depth 0
  set net [$iterm getNet]
  set leaf ""
  while {[llength [$net getBTerms]] == 0} {
    lassign [driver_of $net] kind driver
    if {$kind ne "inst"} {
      return [list -1 $leaf]
    }
    if {$leaf eq ""} {
      set leaf [$driver getName]
    }
    set net [input_net $driver]
    if {$net eq "NULL"} {
      return [list -1 $leaf]
    }
    incr depth
  }
  return [list $depth $leaf]
}

proc um {value} {
  return [format %.1f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# hold budget of one endpoint, term by term, in ps, read off its clock-expanded path
proc budget {pin_name} {
  # found by its exact name: register names hold brackets, which a pattern would read
  set pin [sta::find_pin $pin_name]
  if {$pin eq "" || $pin eq "NULL"} {
    return ""
  }
  sta::redirect_string_begin
  report_checks -path_delay min -to $pin -format full_clock_expanded -fields {input_pins} -digits 3
  set text [sta::redirect_string_end]
  if {![regexp {Startpoint: (\S+)} $text -> start]} {
    return ""
  }
  regexp {Endpoint: (\S+)} $text -> end_name
  set part launch
  set launch ""
  set previous ""
  set cells_in ""
  set cells_out ""
  set external 0.0
  set capture ""
  set uncertainty 0.0
  set crpr 0.0
  set hold ""
  foreach line [split $text "\n"] {
    if {[string match "*data arrival time*" $line]} {
      regexp {^\s*([-0-9.]+)} $line -> arrival
      set part capture
      continue
    }
    if {[string match "*data required time*" $line]} {
      regexp {^\s*([-0-9.]+)} $line -> required
      break
    }
    if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+(.*)$} $line -> increment time rest]} {
      set name [lindex [regsub {^[v^] } [string trim $rest] ""] 0]
      if {$part eq "launch"} {
        if {[string match "*input external delay*" $rest]} {
          set launch $previous
          set external $increment
        } elseif {$launch eq "" && [string first "$start/" $name] == 0} {
          set launch $time
        }
        if {[regexp {^hold[0-9]+/A$} $name] && $cells_in eq ""} {
          set cells_in $time
        }
        if {[regexp {^hold[0-9]+/Y$} $name]} {
          set cells_out $time
        }
        set previous $time
      } else {
        if {[string match "*clock uncertainty*" $rest]} {
          set uncertainty $increment
        } elseif {[string match "*clock reconvergence pessimism*" $rest]} {
          set crpr $increment
        } elseif {[string match "*library hold time*" $rest]} {
          set hold $increment
        } elseif {[string first "$end_name/" $name] == 0} {
          set capture $time
        }
      }
    }
  }
  if {$launch eq "" || $capture eq "" || $hold eq ""} {
    return ""
  }
  set cells [expr {$cells_in eq "" ? 0.0 : $cells_out - $cells_in}]
  return [list start $start launch $launch capture $capture hold $hold uncertainty $uncertainty \
    crpr $crpr data [expr {$arrival - $launch - $external - $cells}] cells $cells \
    slack [expr {$arrival - $required}]]
}

puts ""
puts "hold budget of sample paths (ps): reference or launch clock arrival (early, derated),"
puts "capture clock arrival (late, derated), library hold time, uncertainty, common path credit,"
puts "data path without the delay cells, delay left to the cells, slack, and the capture clock"
puts "pin's depth in the tree and the buffer that drives it"
set ports [dict create]
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] $bterm
}
foreach class $classes {
  set pins [dict get $ends $class]
  if {[llength $pins] == 0} continue
  # a spread sample: every n-th end in name order
  set step [expr {max(1, [llength $pins] / 6)}]
  puts ""
  puts "class: $class ([llength $pins] ends)"
  puts [format "  %-52s %-30s %7s %7s %6s %5s %5s %6s %6s %6s %s" end start ref capture hold unc crpr data cells slack level]
  set sample {}
  for {set i 0} {$i < [llength $pins]} {incr i $step} {
    lappend sample [lindex $pins $i]
  }
  # and the first end of each kind of input register
  foreach pattern {*freeze* *word_valid* *word_type*} {
    set first [lsearch -inline $pins $pattern]
    if {$first ne "" && $first ni $sample} {
      lappend sample $first
    }
  }
  foreach name $sample {
    set b [budget [string map {\\ ""} $name]]
    if {$b eq ""} {
      puts "  $name: no hold path"
      continue
    }
    set inst [$block findInst [lindex [split $name /] 0]]
    set position "-"
    set clock_pin ""
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK clk wclk} && [$iterm getNet] ne "NULL"} {
        set clock_pin $iterm
      }
    }
    if {$clock_pin ne ""} {
      lassign [tree_position $clock_pin] depth leaf
      set position "$depth $leaf"
    }
    puts [format "  %-52s %-30s %7.1f %7.1f %6.1f %5.1f %5.1f %6.1f %6.1f %6.1f %s" [string map {\\ ""} $name] [dict get $b start] \
      [dict get $b launch] [dict get $b capture] [dict get $b hold] [dict get $b uncertainty] [dict get $b crpr] \
      [dict get $b data] [dict get $b cells] [dict get $b slack] $position]
    set start [dict get $b start]
    if {[dict exists $ports $start]} {
      lassign [[dict get $ports $start] getFirstPinLocation] found px py
      lassign [$inst getLocation] ix iy
      puts "    port $start at ([um $px], [um $py]), register at ([um $ix], [um $iy]), [um [expr {abs($px - $ix) + abs($py - $iy)}]] um apart"
    }
  }
}

# the reference pin that the port budgets count from
puts ""
with_output_to_variable text {report_checks -path_delay min -through [get_ports in_data[0]] -format full_clock_expanded -digits 1}
set previous ""
foreach line [split $text "\n"] {
  if {[string match "*input external delay*" $line]} {
    puts "reference pin of the port budgets: [string trim $previous]"
  }
  if {[string match "*clock reconvergence*" $line]} {
    puts "common path credit on in_data\[0\]: [string trim $line]"
  }
  set previous $line
}
