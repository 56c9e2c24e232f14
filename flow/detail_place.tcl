source flow/settings.tcl
source flow/load.tcl
load_stage $::env(FLOW_DIR)/7_global_place.odb

# The first detailed route met 36,000 violations, two thirds of them on M2 between the
# pins of abutting cells (end-of-line keep-out, spacing and shorts), spread wherever cells
# stand. A free site on each side of every cell gives the router room for them.
set_placement_padding -global -left $cell_padding -right $cell_padding

detailed_placement
optimize_mirroring

# Cells added since the grid was built (scan flops, ties, repair buffers) join the supplies.
global_connect
check_placement -verbose -report_file_name $::env(FLOW_DIR)/reports/check_placement.rpt

write_db $::env(FLOW_DIR)/8_detail_place.odb
