set b0_corner  fast
set b0_mode    shift
set b0_repairs {hold}
set b0_input   $::env(FLOW_DIR)/11_eco_fast.odb
set b0_stage   11_eco_shift
source flow/eco_b0.tcl
