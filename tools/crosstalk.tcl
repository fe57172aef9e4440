# crosstalk estimate and bound
# One level, or the flat hierarchy, in one mode and corner, timed from the same parasitics
# in six readings. The couplings are kept as they were extracted, so that the aim's
# coupling term can weigh each neighbour by its timing window.
#   plain           no aim
#   neutral         aim with coupling 1, the rest of it held neutral
#   coupled         as neutral, with coupling 2
#   coupled_fitted  coupling 2 with the fitted terms of the aim on, reported apart
#   bound_neutral   no aim, the parasitics read again for each side with every coupling at 1
#   bound           the same with couplings at 2 on the late side and 0 on the early side
foreach lib $::env(XT_LIBS) {
  read_liberty $lib
}

if {[info exists ::env(XT_NETLISTS)]} {
  foreach netlist $::env(XT_NETLISTS) {
    read_verilog $netlist
  }
  link_design $::env(XT_TOP)
} else {
  read_db $::env(XT_DB)
}

proc read_parasitics {} {
  read_spef -keep_capacitive_coupling $::env(XT_SPEF)
  if {[info exists ::env(XT_TILE_SPEF)]} {
    foreach tile [get_cells -filter "ref_name == ptr_tile" *] {
      read_spef -keep_capacitive_coupling -path [get_full_name $tile] $::env(XT_TILE_SPEF)
    }
  }
}
read_parasitics

# A level reads its hand-off constraints. The flat hierarchy reads the committed ones as
# sign-off does in the mode, and its loads are timed right only once the parasitics are
# read again.
if {[info exists ::env(XT_SIGNOFF_MODE)]} {
  set ::SIGNOFF_MODE $::env(XT_SIGNOFF_MODE)
  set ::clock_tree_built 1
}
read_sdc $::env(XT_SDC)
set_propagated_clock [all_clocks]
read_parasitics

set out $::env(XT_OUT)
set summary [open $out.summary w]
set failures {}

proc reading {name} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set line [format "%s %s %s setup %.1f %d hold %.1f %d" $::env(XT_MODE) $::env(XT_CORNER) $name \
    $setup [sta::endpoint_violation_count max] $hold [sta::endpoint_violation_count min]]
  puts "crosstalk $line"
  puts $::summary $line
  if {![string is double -strict $setup] || ![string is double -strict $hold]} {
    lappend ::failures "$name gave no slack"
  }
}

proc write_delays {name} {
  if {![info exists ::env(XT_NETLISTS)]} {
    write_sdf -digits 2 $::out.$name.sdf
  }
}

# worst slack of the paths from or to each bus of ports
proc port_groups {name} {
  set groups {}
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output} || [get_full_name $port] eq "clk"} continue
    regsub {\[[0-9]+\]$} [get_full_name $port] {} group
    if {[lsearch -exact $groups [list $group $direction]] < 0} {
      lappend groups [list $group $direction]
    }
  }
  foreach item [lsort $groups] {
    lassign $item group direction
    set ports [get_ports -quiet "$group $group\[*\]"]
    set line [list $::env(XT_MODE) $::env(XT_CORNER) $name $group $direction]
    foreach delay {max min} {
      if {$direction eq "input"} {
        set paths [find_timing_paths -from $ports -path_delay $delay]
      } else {
        set paths [find_timing_paths -to $ports -path_delay $delay]
      }
      lappend line [expr {[llength $paths] > 0 ? [format %.1f [get_property [lindex $paths 0] slack]] : "-"}]
    }
    puts $::ports [join $line]
  }
}
set ports [open $out.ports w]

proc worst_paths {name} {
  report_checks -path_delay max -fields {slew cap net} -digits 1 > $::out.$name.setup.rpt
  report_checks -path_delay min -fields {slew cap net} -digits 1 > $::out.$name.hold.rpt
}

reading plain
port_groups plain
write_delays plain

set_signoff_aim -share 1 -early 1 -coupling 1 -stacks 0 -ports 0 -pins 0 -cover 1
set_signoff_parts -fitted_terms 0
reading neutral

set_signoff_aim -share 1 -early 1 -coupling 2 -stacks 0 -ports 0 -pins 0 -cover 1
reading coupled
port_groups coupled
write_delays coupled
worst_paths coupled

set_signoff_parts -reset
reading coupled_fitted
set_signoff_aim -off

# extracted bound
# Each coupling counts twice on the late side and not at all on the early side, as if every
# neighbour switched against the victim for setup and with it for hold, whenever it switches.
# The neutral pass shows that reading the sides apart gives the plain figures.
proc read_bound {late early} {
  foreach {side factor} [list -max $late -min $early] {
    read_spef $side -coupling_reduction_factor $factor $::env(XT_SPEF)
    if {[info exists ::env(XT_TILE_SPEF)]} {
      foreach tile [get_cells -filter "ref_name == ptr_tile" *] {
        read_spef $side -coupling_reduction_factor $factor -path [get_full_name $tile] $::env(XT_TILE_SPEF)
      }
    }
  }
}
read_bound 1 1
reading bound_neutral

read_bound 2 0
reading bound
port_groups bound
write_delays bound
worst_paths bound
close $summary
close $ports

# net classes
# Each net of a level gets the first class that fits, for the table of coupled deltas.
# Clock nets are traced from the clock source through buffers, inverters and clock gates,
# scan_en and the reset through buffers and inverters.
if {![info exists ::env(XT_NETLISTS)]} {
  set block [ord::get_db_block]

  proc trace_tree {start through_gates} {
    set nets [dict create]
    set pending [list $start]
    while {[llength $pending] > 0} {
      set pending [lassign $pending net]
      if {$net eq "NULL" || [dict exists $nets [$net getName]]} continue
      dict set nets [$net getName] 1
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set is_gate [string match ICG* $master]
        if {!([regexp {^(BUF|INV|HB)} $master] || ($through_gates && $is_gate))} continue
        if {$is_gate && [[$iterm getMTerm] getName] ne "CLK"} continue
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    return $nets
  }

  proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
      return NULL
    }
    return [$bterm getNet]
  }

  set clock_nets [trace_tree [port_net clk] 1]
  set scan_nets [trace_tree [port_net scan_en] 0]
  set reset_nets [trace_tree [port_net rst_n] 0]
  foreach inst [$block getInsts] {
    if {[regexp -nocase {rst|reset} [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
          set reset_nets [dict merge $reset_nets [trace_tree [$iterm getNet] 0]]
        }
      }
    }
  }

  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ptr_tile"} {
      lappend tiles [$inst getBBox]
    }
  }

  proc net_class {net} {
    set name [$net getName]
    if {[dict exists $::clock_nets $name]} { return clock }
    if {[dict exists $::scan_nets $name]} { return scan_en }
    if {[dict exists $::reset_nets $name]} { return reset }
    set masters {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "ENA"} {
        return clock_gate_enable
      }
      lappend masters [$master getName]
    }
    if {[llength [$net getBTerms]] > 0} {
      set directions [lsort -unique [lmap bterm [$net getBTerms] {$bterm getIoType}]]
      return [expr {$directions eq "INPUT" ? "input_port" : "output_port"}]
    }
    if {[lsearch $masters fakeregfile_128x64] >= 0} { return deskew_memory }
    if {[lsearch $masters fakeram_256x128] >= 0} { return history }
    if {[lsearch $masters ptr_tile] >= 0} { return band_into_tile }
    set wire [$net getWire]
    if {$wire ne "NULL" && [llength $::tiles] > 0} {
      $::shapes begin $wire
      while {[$::shapes next $::shape]} {
        if {[$::shape isVia]} continue
        foreach tile $::tiles {
          if {[$::shape xMax] > [$tile xMin] && [$::shape xMin] < [$tile xMax] &&
              [$::shape yMax] > [$tile yMin] && [$::shape yMin] < [$tile yMax]} {
            return band_over_tile
          }
        }
      }
    }
    if {[llength $::tiles] == 0} {
      return tile_internal
    }
    return [unit_class [unit_of $net]]
  }

  # The top's own logic is named by the unit of the register or memory that drives the net,
  # or else of the first one that the net reaches, since its gates carry no module name.
  proc register_unit {inst} {
    if {[regexp {^(SDF|DFF|ICG|fake|ptr_tile)} [[$inst getMaster] getName]] &&
        [regexp {^(u_[a-z_]+|g_[a-z]+|band_[a-z]+)} [$inst getName] -> unit]} {
      return $unit
    }
    return ""
  }

  proc unit_of {net} {
    set name [$net getName]
    if {[info exists ::units($name)]} {
      return $::units($name)
    }
    set ::units($name) ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set unit [register_unit [$iterm getInst]]
        if {$unit ne ""} {
          set ::units($name) $unit
          return $unit
        }
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF|ICG|fake|ptr_tile)} $master]} {
        set unit [register_unit $inst]
        if {$unit ne ""} {
          set ::units($name) $unit
          return $unit
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          set unit [unit_of [$output getNet]]
          if {$unit ne ""} {
            set ::units($name) $unit
            return $unit
          }
        }
      }
    }
    return ""
  }

  proc unit_class {unit} {
    switch -glob -- $unit {
      u_buffer* - u_sram* - u_read_control* - g_buffer* { return deskew_memory }
      u_history* - band_history* { return history }
      g_band* - band_* { return band_into_tile }
      u_output_merge* { return output_merge }
      u_feeder* { return feeder }
      u_cfg* { return config_decoder }
      u_freeze_lock* { return freeze_lock }
      u_reset_pipe* { return reset }
      u_tile* { return band_into_tile }
    }
    return top_logic
  }

  # the layer that carries most of a net's wire, and the wire's length in um
  proc wire_layer {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      return "- 0.0"
    }
    set lengths [dict create]
    $::shapes begin $wire
    while {[$::shapes next $::shape]} {
      if {[$::shape isVia]} continue
      set length [expr {max([$::shape getDX], [$::shape getDY])}]
      dict incr lengths [[$::shape getTechLayer] getName] $length
    }
    set layer -
    set longest 0
    set total 0
    dict for {name length} $lengths {
      incr total $length
      if {$length > $longest} {
        set layer $name
        set longest $length
      }
    }
    return [format "%s %.1f" $layer [expr {double($total) / [$::block getDbUnitsPerMicron]}]]
  }

  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set classes [open $out.classes w]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set driver -
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver [$bterm getName]
      }
    }
    puts $classes "[$net getName] [net_class $net] $driver [wire_layer $net]"
  }
  close $classes
}

foreach failure $failures {
  puts "FAIL $failure"
}
exit [expr {[llength $failures] > 0}]
