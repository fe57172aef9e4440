# channelizer stream on the west edge
set_io_pin_constraint -region left:* -pin_names [get_ports {in_data* in_valid* in_type*}]

# output stream and carrier recovery on the east edge
set_io_pin_constraint -region right:* -pin_names [get_ports {out_data* out_valid* out_type* cr_freeze* cr_lock*}]

# clock, reset and scan in the middle of the south edge
# They enter below the column channel nearest the middle of the die and run north through
# it to the middle channel, which carries the clock trunk and the tiles' south pins.
set edges {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ptr_tile"} {
    set box [$inst getBBox]
    lappend edges [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  }
}
set edges [lsort -unique -real -index 0 $edges]
lassign [ord::get_die_area] die_x0 - die_x1 -
set middle [expr {($die_x0 + $die_x1) / 2}]
set channel {}
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  set gap [list [lindex $left 1] [lindex $right 0]]
  set offset [expr {abs(([lindex $gap 0] + [lindex $gap 1]) / 2 - $middle)}]
  if {$channel eq "" || $offset < $best} {
    set channel $gap
    set best $offset
  }
}
lassign $channel channel_x0 channel_x1
set_io_pin_constraint -region bottom:[expr {$channel_x0 - 6}]-[expr {$channel_x1 + 6}] \
  -pin_names [get_ports {clk rst_n scan_en scan_in* scan_out*}]
