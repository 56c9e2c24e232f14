# CORNER REPORT
# The routed stages time one corner in their own session and the other in this one,
# since OpenSTA mixes the corners in the generated axil_clk's source latency when both
# are loaded.
set corner_names $::env(REPORT_CORNER)
source flow/settings.tcl
source flow/corners.tcl
set_thread_count $::env(FLOW_THREADS)
set stage $::env(REPORT_STAGE)
set corner $::env(REPORT_CORNER)
load_clocked_stage $::env(FLOW_DIR)/$stage.odb
set reports $::env(FLOW_DIR)/reports

set spef $::env(FLOW_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -global_routing
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {fanout cap slew} > $reports/${stage}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  > $reports/${stage}_${corner}_hold.rpt
write_summary ${stage}_$corner [insertion_summary]

# Detailed routing starts only with setup nearly met and hold met within a few ps.
set setup_bound -30.0
set hold_bound -10.0
if {$stage eq "10_hold" && ([sta::worst_slack -max] < $setup_bound || [sta::worst_slack -min] < $hold_bound)} {
  file rename -force $reports/${stage}_$corner.txt $reports/${stage}_${corner}_failed.txt
  error [format "after global route, %s setup WNS %.1f ps (bound %.1f), hold WNS %.1f ps (bound %.1f)" \
    $corner [sta::worst_slack -max] $setup_bound [sta::worst_slack -min] $hold_bound]
}
