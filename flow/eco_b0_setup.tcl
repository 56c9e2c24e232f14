set b0_corner  slow
set b0_mode    func
set b0_repairs {setup}
set b0_input   $::env(FLOW_DIR)/11_eco_shift.odb
set b0_stage   11_eco_setup
source flow/eco_b0.tcl
