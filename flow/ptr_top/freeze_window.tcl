# freeze input window of the 1.125 GHz grade
# A freeze input has 247 ps inside the block at 889 ps, and its hold delay at FF costs about
# 2.3 times as much at SS, where the hold repairs' input guards leave it short of setup. On
# each input that misses the setup floor, the capture register takes its SLVT master, whose
# setup is shorter, and then the cells between port and register take their LVT master, the
# slowest at SS first, since LVT loses less delay at FF than it gains at SS. A swap that
# takes the input's hold at FF below the hold floor is undone. The hold floor keeps the
# 15 ps by which flat timing reads these inputs' hold below the top's own timing. An SLVT
# register launches sooner, so its swap is undone too where the paths that it launches, such
# as its scan chain step, fall below their own floor.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(WINDOW_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(WINDOW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(WINDOW_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# slacks and floors in ps, the libraries' unit
set setup_floor $::env(WINDOW_SETUP_FLOOR_PS)
set hold_floor $::env(WINDOW_HOLD_FLOOR_PS)
set launch_hold_floor $::env(WINDOW_LAUNCH_HOLD_FLOOR_PS)
proc ps {value} {
  format %.1f $value
}
proc setup_slack {pin} {
  get_property $pin slack_max
}
proc hold_slack {pin} {
  get_property $pin slack_min
}

# worst hold slack at the ends that a register launches
proc launch_hold_slack {inst} {
  set worst 1e9
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  foreach end [get_fanout -from $outputs -endpoints_only] {
    set worst [expr {min($worst, [hold_slack $end])}]
  }
  return $worst
}

# swaps one cell to another threshold voltage; undone when the input's hold falls below its
# floor, or, for the register, the hold of the paths that it launches below theirs
proc try_swap {inst flavour pin} {
  set old [get_property $inst ref_name]
  set new [regsub {_(R|L|SL)$} $old _$flavour]
  if {$new eq $old || [llength [get_lib_cells -quiet */$new]] == 0} {
    return 0
  }
  replace_cell $inst $new
  if {[hold_slack $pin] < $::hold_floor
      || ([string match SDFH* $old] && [launch_hold_slack $inst] < $::launch_hold_floor)} {
    replace_cell $inst $old
    return 0
  }
  return 1
}

set ports {}
foreach port [get_ports cr_freeze*] {
  lappend ports [get_full_name $port]
}
set swaps 0
foreach port [lsort -dictionary $ports] {
  # cells from the port to the capture register
  set chain {}
  set register {}
  set net [get_nets $port]
  while {$register eq ""} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] != 1} {
      utl::error FLW 961 "$port: [get_full_name $net] has [llength $loads] loads, not one"
    }
    set inst [get_cells -of_objects $loads]
    if {[string match SDFH* [get_property $inst ref_name]]} {
      set register $inst
      set data $loads
    } else {
      lappend chain $inst
      set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
    }
  }
  set before "[ps [setup_slack $data]] / [ps [hold_slack $data]]"

  if {[setup_slack $data] < $setup_floor} {
    incr swaps [try_swap $register SL $data]
  }
  set delays {}
  foreach inst $chain {
    set output [get_pins -of_objects $inst -filter "direction == output"]
    set input [get_pins -of_objects $inst -filter "direction == input"]
    lappend delays [list [expr {[get_property $output arrival_max] - [get_property $input arrival_max]}] $inst]
  }
  foreach item [lsort -real -decreasing -index 0 $delays] {
    if {[setup_slack $data] >= $setup_floor} break
    incr swaps [try_swap [lindex $item 1] L $data]
  }
  puts "freeze window $port: [llength $chain] cells, setup SS / hold FF $before -> [ps [setup_slack $data]] / [ps [hold_slack $data]] ps"
}
puts "freeze window: $swaps cells swapped"
write_db $::env(WINDOW_OUT_DB)
