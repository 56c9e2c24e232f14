set b0_corner  slow
set b0_mode    func
set b0_repairs {slew setup hold}
set b0_input   $::env(A0_DIR)/final.odb
set b0_stage   11_eco_slow
source flow/eco_b0.tcl
