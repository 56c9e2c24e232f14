set hold_corner slow
set hold_input  9_shift_fast
source flow/hold_shift.tcl
