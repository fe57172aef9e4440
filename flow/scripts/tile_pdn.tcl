# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strap positions
# Straps come in VDD/VSS pairs, spread evenly from one core edge to the other, because
# the rails and straps beyond the outermost pair are fed from one side only. The pitch is a
# whole number of routing tracks and the first strap sits on a track, so every strap
# blocks the same tracks.
set block [ord::get_db_block]
set core [$block getCoreArea]

proc strap_pitch_offset {layer low high width spacing most} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"} {
    lassign [$tracks getGridPatternX 0] first count step
  } else {
    lassign [$tracks getGridPatternY 0] first count step
  }
  set track [expr {double($step) / $micron}]
  set length [expr {double($high - $low) / $micron}]
  set pair [expr {$width + $spacing}]
  set span [expr {$length - $pair - $width}]
  set pitch [expr {floor($span / ceil($span / $most) / $track) * $track}]
  set pairs [expr {int(floor($span / $pitch)) + 1}]
  set offset [expr {($length - $pair - ($pairs - 1) * $pitch) / 2}]
  set start [expr {double($low) / $micron + $offset}]
  set on_track [expr {double(round(($start * $micron - $first) / $step) * $step + $first) / $micron}]
  set offset [expr {$on_track - double($low) / $micron}]
  return [list [format %.3f $pitch] [format %.3f $offset]]
}

# M5 pairs at most 4 um apart keep the rail and via stack drop near the large clock
# buffers small. M6 pairs at most 5.4 um apart are the tile's supply pins.
lassign [strap_pitch_offset M5 [$core xMin] [$core xMax] 0.12 0.072 4.0] m5_pitch m5_offset
lassign [strap_pitch_offset M6 [$core yMin] [$core yMax] 0.288 0.096 5.4] m6_pitch m6_offset
utl::info FLW 920 "M5 straps: pitch $m5_pitch, offset $m5_offset; M6 straps: pitch $m6_pitch, offset $m6_offset"

# core grid
# The rails run on M1 with an M2 copy over each, as the kit's cells expect. The M6 straps
# become the tile's supply pins, where the top's M7 straps land.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset -extend_to_boundary
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
