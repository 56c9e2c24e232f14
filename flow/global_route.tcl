source flow/settings.tcl
source flow/corners.tcl
load_clocked_stage $::env(FLOW_DIR)/9_repair.odb
set reports $::env(FLOW_DIR)/reports

# LAYERS
# Clock nets stay on M4 and above, near the M5 wire that the tree was built for.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# GLOBAL ROUTE
# Overflow is left in place and counted, so that the stage fails with its congestion
# report and database rather than without them.
tee -variable route_log {
  global_route -congestion_report_file $reports/10_grt_congestion.rpt -allow_congestion -verbose
}
set overflow ""
foreach line [split $route_log \n] {
  if {[regexp {^Total\s.*/\s*(\d+)\s*$} $line -> total]} { set overflow $total }
}
if {$overflow eq ""} { error "no overflow total in the global route report" }

# ANTENNAS
# The technology LEF of ASAP7 states no antenna rules, so a finding here means a LEF
# has changed.
set antennas [check_antennas -report_file $reports/10_grt_antennas.rpt]

# TIMING AFTER GLOBAL ROUTE
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} > $reports/10_grt_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
  > $reports/10_grt_hold.rpt
write_summary 10_grt [list "global route overflow: $overflow" "antenna violations: $antennas"]

write_db $::env(FLOW_DIR)/10_grt.odb
if {$overflow > 0} { error "global route overflow $overflow, see $reports/10_grt_congestion.rpt" }
