set eco_corner fast
set eco_mode   shift
set eco_input  11_eco_slow
set eco_output 11_eco_shift
# Hold in shift, to the margin of the func session at FF (flow/eco_fast.tcl).
set eco_hold_margin 5
source flow/eco_repair.tcl
