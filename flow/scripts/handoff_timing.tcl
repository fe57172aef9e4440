foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "hand-off timing %s %s %s: setup %.1f ps, hold %.1f ps" \
  $::env(CHECK_TOP) $::env(CHECK_MODE) $::env(CHECK_CORNER) $setup $hold]
