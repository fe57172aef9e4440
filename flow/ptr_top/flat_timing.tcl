foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design ptr_top

# parasitics of the top, then of each tile copy under its instance
proc read_parasitics {} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach tile [get_cells -filter "ref_name == ptr_tile" *] {
    read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
  }
}
read_parasitics

# The constraints are read as sign-off reads them in this mode, or as the flow reads them,
# with scan_en free under its multicycle exception. A load that they set is timed right
# only once the parasitics are read again.
if {$::env(FLAT_MODE) ne "flow"} {
  set ::SIGNOFF_MODE $::env(FLAT_MODE)
}
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_parasitics

# every driven net annotated
# A driver that is left open or whose net reaches no input (such as an unused adder
# carry) has no wires to annotate and is passed by.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set failures {}
set missing {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend missing $name
  }
}
puts "[llength $missing] driven nets without parasitics"
if {[llength $missing] > 0} {
  lappend failures "[llength $missing] driven nets without parasitics, such as [lindex $missing 0]"
}

# slack
set tiles [llength [get_cells -filter "ref_name == ptr_tile" *]]
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_tns -digits 1
# In the flow's constraints the scan_en tree is timed against its multicycle exception.
if {$::env(FLAT_MODE) eq "flow"} {
  set from_scan_en {}
  foreach delay {max min} {
    set path [find_timing_paths -from [get_ports scan_en] -path_delay $delay]
    if {$path eq ""} {
      lappend failures "no $delay path from scan_en"
      continue
    }
    lappend from_scan_en [get_property $path slack]
  }
  if {[llength $from_scan_en] == 2} {
    puts [format "flat timing flow %s: from scan_en, setup %.1f ps, hold %.1f ps" \
      $::env(FLAT_CORNER) {*}$from_scan_en]
  }
}
puts [format "flat timing %s %s: setup %.1f ps, hold %.1f ps, %d tile copies" \
  $::env(FLAT_MODE) $::env(FLAT_CORNER) [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] $tiles]
if {$tiles != 8} {
  lappend failures "$tiles tile copies linked, not 8"
}
if {$setup < 0} {
  lappend failures "negative setup slack"
}
if {$hold < 0} {
  lappend failures "negative hold slack"
}
foreach failure $failures {
  puts "FAIL $failure"
}
exit [expr {[llength $failures] > 0}]
