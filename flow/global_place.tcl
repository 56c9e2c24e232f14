source flow/settings.tcl
source flow/load.tcl
load_stage $::env(FLOW_DIR)/6_scan.odb

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set_dont_use $::env(DONT_USE_CELLS)

global_placement -density $place_density -routability_driven -timing_driven

source flow/scan_stitch.tcl

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

write_db $::env(FLOW_DIR)/7_global_place.odb
