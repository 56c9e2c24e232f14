set hold_corner slow
set hold_input  9_hold_fast
source flow/hold_repair.tcl
