proc instances_of {master count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    error "expected $count instances of $master, found [llength $found]"
  }
  return [lsort -dictionary $found]
}

proc master_size {master} {
  set cell [[ord::get_db] findMaster $master]
  return [list [ord::dbu_to_microns [$cell getWidth]] [ord::dbu_to_microns [$cell getHeight]]]
}

proc place_fixed {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

set core [[ord::get_db_block] getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

set band $::env(TOP_BAND)
set channel $::env(TOP_CHANNEL)
set west $::env(TOP_WEST)

# tiles
# The south row is mirrored so that every tile's north pins face an outer band and its
# clock, reset and scan pins face the middle channel.
lassign [master_size ptr_tile] tile_width tile_height
set tiles [instances_of ptr_tile 8]
set south_y [expr {$core_y0 + $band}]
set north_y [expr {$south_y + $tile_height + $channel}]
if {abs($core_y1 - $north_y - $tile_height - $band) > 0.3} {
  error "core height does not fit two tile rows, the middle channel and two bands"
}
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$core_x0 + $west + $column * ($tile_width + $channel)}]
  place_fixed [lindex $tiles $column] $x $north_y R0
  place_fixed [lindex $tiles [expr {$column + 4}]] $x $south_y MX
}

# deskew buffers
# Two columns of four, mirrored so that the pins face east towards the read registers. The
# register strip along the west edge takes the input registers, and the strip east of each
# column its hold buffers and read registers.
lassign [master_size fakeregfile_128x64] buffer_width buffer_height
set register_strip 6.0
set pin_strip [expr {($west - $register_strip - 2 * $buffer_width) / 2}]
set column_x [list [expr {$core_x0 + $register_strip}] \
                   [expr {$core_x0 + $register_strip + $buffer_width + $pin_strip}]]
set core_height [expr {$core_y1 - $core_y0}]
set slot 0
foreach name [instances_of fakeregfile_128x64 8] {
  # subcarriers 0 to 3 feed the north row and take the upper two rows of buffers
  set row [expr {$slot < 4 ? 3 - $slot / 2 : ($slot - 4) / 2}]
  set y [expr {$core_y0 + $core_height * (2 * $row + 1) / 8.0 - $buffer_height / 2}]
  place_fixed $name [lindex $column_x [expr {$slot % 2}]] $y MY
  incr slot
}

# history memories
# One at the east end of each band, pins west towards the history logic, with the output
# registers in the strip between them and the east edge.
lassign [master_size fakeram_256x128] history_width history_height
set output_strip 8.0
set history_x [expr {$core_x1 - $output_strip - $history_width}]
lassign [instances_of fakeram_256x128 2] north_history south_history
# place_macro rounds to the track grid, so the top-aligned memory starts one M4 pitch lower
place_fixed $north_history $history_x [expr {$core_y1 - $history_height - 0.048}] R0
place_fixed $south_history $history_x $core_y0 R0

# every macro inside the core
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
}

# hold buffer rows
# Every macro input needs about 50 ps of hold, so the placer is kept to a low density in a
# strip along each pin edge, which leaves room for the hold buffers added at the clock tree.
set hold_strip 3.0
foreach master {fakeregfile_128x64 fakeram_256x128} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set box [$inst getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set y1 [ord::dbu_to_microns [$box yMax]]
    if {[$inst getOrient] eq "MY"} {
      create_blockage -region [list $x1 $y0 [expr {$x1 + $hold_strip}] $y1] -max_density 30
    } else {
      create_blockage -region [list [expr {$x0 - $hold_strip}] $y0 $x0 $y1] -max_density 30
    }
  }
}
