set eco_corner slow
set eco_input  11_drt
set eco_output 11_eco_slow
source flow/eco_repair.tcl
