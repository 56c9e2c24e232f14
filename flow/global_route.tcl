set corner_names slow
source flow/settings.tcl
source flow/corners.tcl
load_clocked_stage $::env(FLOW_DIR)/9_shift_slow.odb
set reports $::env(FLOW_DIR)/reports

# LAYERS
source flow/route_layers.tcl

# PIN ACCESS
# The router's access points for every cell pin, as the platform's own flow computes them
# before global routing, so that the guides start where detailed routing can reach a pin.
# Its layers come from set_routing_layers above.
pin_access

# GLOBAL ROUTE
# Overflow is left in place and counted, so that the stage fails with its congestion
# report and database rather than without them.
proc route { args } {
  tee -variable route_log [list global_route {*}$args \
    -congestion_report_file $::reports/10_grt_congestion.rpt -allow_congestion]
  foreach line [split $route_log \n] {
    if {[regexp {^Total\s.*/\s*(\d+)\s*$} $line -> overflow]} { return $overflow }
  }
  error "no overflow total in the global route report"
}
route -verbose
estimate_parasitics -global_routing
set before {}
foreach check {max min} {
  lappend before [format "before repair, %s: WNS %.1f ps, TNS %.1f ps" \
    [expr {$check eq "max" ? "setup" : "hold"}] [sta::worst_slack -$check] [sta::total_negative_slack -$check]]
}

# REPAIR ON ROUTED WIRES
# Cells that repair adds or resizes are legalized and their nets routed again. Hold is
# repaired here at SS and in the next stage at FF.
repair_design -slew_margin $slew_margin
global_route -start_incremental
detailed_placement
route -end_incremental -verbose
estimate_parasitics -global_routing
repair_timing -setup
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
set overflow [route -end_incremental -verbose]
global_connect

# ANTENNAS
# The technology LEF of ASAP7 states no antenna rules, so a finding here means a LEF
# has changed.
set antennas [check_antennas -report_file $reports/10_grt_antennas.rpt]

# TIMING AFTER GLOBAL ROUTE
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {fanout cap slew} > $reports/10_grt_setup.rpt
write_summary 10_grt [concat $before [list "global route overflow: $overflow" "antenna violations: $antennas"]]

write_db $::env(FLOW_DIR)/10_grt.odb
if {$overflow > 0} { error "global route overflow $overflow, see $reports/10_grt_congestion.rpt" }
