set b0_corner  fast
set b0_mode    func
set b0_repairs {hold}
set b0_input   $::env(FLOW_DIR)/11_eco_slow.odb
set b0_stage   11_eco_fast
source flow/eco_b0.tcl
