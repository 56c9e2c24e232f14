set hold_corner fast
set hold_input  9_vt
source flow/hold_repair.tcl
