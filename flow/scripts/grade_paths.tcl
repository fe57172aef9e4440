foreach lib $::env(GRADE_LIBS) {
  read_liberty $lib
}
read_db $::env(GRADE_DB)
read_spef $::env(GRADE_SPEF)

# constraints as sign-off reads them, the grade's file first
set ::SIGNOFF_MODE $::env(GRADE_MODE)
set ::clock_tree_built 1
foreach sdc $::env(GRADE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

set side $::env(GRADE_SIDE)
report_worst_slack -$side -digits 1
report_tns -digits 1

# path classes
# An end or start point is named by its register without the bit index and the flop's
# own suffix, or by its port without the index, so that one bus forms one class.
proc point_class {pin} {
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    return "port [regsub {\[\d+\]$} $name {}]"
  }
  set inst [get_full_name [$pin instance]]
  regsub -all {\[\d+\]} $inst {[*]} inst
  regsub -all {_\d+_?$} $inst {} inst
  regsub {(_reg|_DFF.*|\$.*)$} $inst {} inst
  return $inst
}

set limit [expr {$::env(GRADE_SLACK_PS) * 1e-12}]
set ends [sta::find_timing_paths -path_delay [expr {$side eq "max" ? "max" : "min"}] \
  -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit]
array set worst {}
array set count {}
foreach end $ends {
  set key "[point_class [get_property $end endpoint]] <- [point_class [get_property $end startpoint]]"
  set slack [$end slack]
  incr count($key)
  if {![info exists worst($key)] || $slack < $worst($key)} {
    set worst($key) $slack
  }
}
set rows {}
foreach key [array names worst] {
  lappend rows [list $worst($key) $count($key) $key]
}
puts [format "path classes with %s slack below %s ps: %d ends" $side $::env(GRADE_SLACK_PS) [llength $ends]]
foreach row [lsort -real -index 0 $rows] {
  lassign $row slack ends key
  puts [format "class %8.1f ps %6d ends  %s" [expr {$slack * 1e12}] $ends $key]
}

report_checks -path_delay $side -group_path_count 3 -fields {fanout cap slew} -digits 1

# paths into and out of the macros
foreach master {fakeregfile_128x64 fakeram_256x128 ptr_tile} {
  set cells [get_cells -quiet -filter "ref_name == $master" *]
  if {[llength $cells] == 0} {
    continue
  }
  puts "macro $master, [llength $cells] instances: paths out of them, then into them"
  report_checks -path_delay $side -from $cells -group_path_count 3 -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay $side -to [get_pins -of_objects $cells -filter "direction == input"] \
    -group_path_count 3 -endpoint_path_count 1 -format end -digits 1
}
