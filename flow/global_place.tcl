source flow/settings.tcl
source flow/load.tcl
load_stage $::env(FLOW_DIR)/6_scan.odb

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set_dont_use $::env(DONT_USE_CELLS)

global_placement -density $place_density -routability_driven -timing_driven

source flow/scan_stitch.tcl

# PORT BUFFERS
# Every port meets a buffer first. buffer_ports passes over inputs held by case analysis,
# so the test inputs are freed while it runs.
unset_case_analysis [get_ports {test_mode scan_en}]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports {test_mode scan_en}]

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

write_db $::env(FLOW_DIR)/7_global_place.odb
