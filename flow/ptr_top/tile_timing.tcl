foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# A routed tile is timed with its clock tree and extracted wires, a placed one with an
# ideal clock and estimated wires.
set routed [expr {[[[ord::get_db_block] findNet clk] getWire] ne "NULL"}]
if {$routed} {
  set ::clock_tree_built 1
}

# The constraints come without set_driving_cell, which would add the port driver's delay
# to every arc of the model.
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ptr_tile_$::env(VIEW_CORNER) -cell_name ptr_tile $::env(VIEW_LIB)
