set eco_corner fast
set eco_input  11_eco_slow
set eco_output 11_eco
source flow/eco_repair.tcl
