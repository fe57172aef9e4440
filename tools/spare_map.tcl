set_thread_count $::env(SPARE_MAP_THREADS)

# libraries
# Every cell is barred but the masters of the spare cells, so the cone maps onto spares alone.
# The mapper refuses a library without a buffer (MAP-001), so one is freed, and the binding
# step rejects a netlist that holds it.
foreach lib $::env(SPARE_MAP_LIBS) {
    read_liberty $lib
}
set_dont_use *
unset_dont_use [concat $::env(SPARE_MAP_CELLS) $::env(SPARE_MAP_BUFFER)]
set_port_buffer -none

# masters that ran short in an earlier binding
if {[string trim $::env(SPARE_MAP_BARRED)] ne ""} {
    set_dont_use $::env(SPARE_MAP_BARRED)
}

# design
read_rtl -top $::env(SPARE_MAP_TOP) $::env(SPARE_MAP_SOURCE)
link_design $::env(SPARE_MAP_TOP)

# build
synthesize -goal area
write_netlist $::env(SPARE_MAP_NETLIST)

# reports
report_cell_usage -flat
report_design_area
