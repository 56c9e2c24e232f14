set hold_corner fast
set hold_input  9_repair
source flow/hold_repair.tcl
