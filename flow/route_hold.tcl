# HOLD AT FF ON ROUTED WIRES
set corner_names fast
source flow/settings.tcl
source flow/corners.tcl
load_clocked_stage $::env(FLOW_DIR)/10_grt.odb
set reports $::env(FLOW_DIR)/reports
source flow/route_layers.tcl
estimate_parasitics -global_routing

unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]

global_route -start_incremental
detailed_placement
tee -variable route_log {global_route -end_incremental -allow_congestion -verbose}
global_connect
set overflow ""
foreach line [split $route_log \n] {
  regexp {^Total\s.*/\s*(\d+)\s*$} $line -> overflow
}
if {$overflow eq ""} { error "no overflow total in the global route report" }

estimate_parasitics -global_routing
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/10_hold_hold.rpt
write_summary 10_hold [list "global route overflow: $overflow"]
write_db $::env(FLOW_DIR)/10_hold.odb
if {$overflow > 0} { error "global route overflow $overflow after hold repair" }
