source flow/settings.tcl
source flow/load.tcl
load_stage $::env(FLOW_DIR)/7_global_place.odb

detailed_placement
optimize_mirroring

# Cells added since the grid was built (scan flops, ties, repair buffers) join the supplies.
global_connect
check_placement -verbose -report_file_name $::env(FLOW_DIR)/reports/check_placement.rpt

write_db $::env(FLOW_DIR)/8_detail_place.odb
