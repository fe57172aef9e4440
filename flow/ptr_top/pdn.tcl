# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails and the M5/M6 straps follow the tile's own grid. M7 straps cross the tiles at
# 10.8 um to take their M6 pins, and the M8/M9 mesh stands for the chip's grid above. M8
# and M9 carry no signals, so they are wide: with 1.6 um straps every 12 and 20 um the
# west region, where the eight deskew memories draw 24 mW, dropped 2.9%.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 3.2 -spacing 6.8 -pitch 20.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's deck wants 45 nm between V6 cuts and pdngen packs them at 34 nm, and V8 cuts
# at the default pitch break the GDS wires check.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles
# Their supply pins are M6 straps, reached from the core grid's M7 straps above them. The
# core grid's M5 and M6 straps stop 1 um short of the tiles, because a strap beside a
# tile's edge pin would leave it no M5 track to be reached on.
define_pdn_grid -name tiles -macro -cells ptr_tile -voltage_domains CORE -grid_over_boundary \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# memories
# Their supply pins are M4 bars along the whole width, crossed by M5 straps.
define_pdn_grid -name memories -macro -cells {fakeregfile_128x64 fakeram_256x128} \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
