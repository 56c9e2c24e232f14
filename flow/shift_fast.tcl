set hold_corner fast
set hold_input  9_hold_slow
source flow/hold_shift.tcl
