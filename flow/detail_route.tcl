set corner_names slow
source flow/settings.tcl
source flow/corners.tcl
load_clocked_stage $::env(FLOW_DIR)/10_hold.odb
set reports $::env(FLOW_DIR)/reports
if {![grt::have_routes]} { error "10_hold.odb holds no global routes" }

# DETAILED ROUTE
# It runs alone, on DRT_THREADS threads (flow/flow.mk).
set_thread_count $::env(DRT_THREADS)
detailed_route -output_drc $reports/11_drt_violations.rpt -drc_report_iter_step 10 -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/11_drt_antennas.rpt]
if {![design_is_routed]} { error "nets are left unrouted" }

# Extraction drops the router's patches from the database, so it is written first.
write_db $::env(FLOW_DIR)/11_drt.odb

# TIMING AFTER DETAILED ROUTE
# SS here, FF in a session of its own that reads the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/11_drt.spef
read_spef $::env(FLOW_DIR)/11_drt.spef
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {fanout cap slew} > $reports/11_drt_setup.rpt
write_summary 11_drt [list "router violations: $violations" "antenna violations: $antennas"]
