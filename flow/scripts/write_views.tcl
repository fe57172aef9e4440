# DEF and netlist of a saved stage. Cells without a Liberty view (taps, fill, decap) are
# left out of the netlist, which is for simulation and the equivalence check.

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
write_def $::env(VIEW_DEF)

set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
    if {[llength [get_lib_cells -quiet */$master]] == 0} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $::env(VIEW_NETLIST)

# The equivalence checker compares the functional outputs only, so its copy of the
# netlist has no scan outputs.
if {[info exists ::env(VIEW_FUNCTIONAL_NETLIST)]} {
    foreach port [get_ports scan_out*] {
        odb::dbBTerm_destroy [sta::sta_to_db_port $port]
    }
    write_verilog -remove_cells $physical $::env(VIEW_FUNCTIONAL_NETLIST)
}
