# HOLD IN SHIFT AT ONE CORNER
# In shift, test_mode opens the register block's gate, so its flops take clk itself, and
# the AXI4-Lite inputs count from clk's mean arrival. Their hold is only seen with the
# shift constraints, which this session reads in place of the functional ones.
set ::env(FLOW_SDC) constraints/sylvanite_sb_shift.sdc
set corner_names [list $hold_corner]
source flow/settings.tcl
source flow/shift_views.tcl
source flow/corners.tcl
load_clocked_stage $::env(FLOW_DIR)/$hold_input.odb
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

repair_timing -hold -hold_margin $hold_margin

detailed_placement
global_connect
check_placement -verbose -report_file_name $::env(FLOW_DIR)/reports/9_shift_${hold_corner}_placement.rpt
estimate_parasitics -placement

write_summary 9_shift_$hold_corner
write_db $::env(FLOW_DIR)/9_shift_$hold_corner.odb
