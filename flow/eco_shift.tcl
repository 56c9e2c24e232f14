set eco_corner fast
set eco_mode   shift
set eco_input  11_eco_slow
set eco_output 11_eco_shift
# The port budgets count from the clock pin whose arrival is nearest the registers' mean
# at every loaded corner (at_mean_arrival). Sign-off loads SS, TT and FF, and on run J it
# took a pin 22 ps before the FF mean, so the AXI4-Lite inputs missed hold by 13.4 ps at
# FF where a session with FF alone saw 2.0 ps of slack; with SS and FF loaded this
# session saw -0.2 ps, so it did not pick sign-off's pin either (runs, eco_signoff_j).
# It now loads the three corners that sign-off loads (flow/typical.tcl), which has not
# yet run on a routed database. Shift has no generated clock, whose latency would mix
# the corners.
set eco_corners {slow typ fast}
# Hold in shift, to the margin of the func session at FF (flow/eco_fast.tcl).
set eco_hold_margin 5
source flow/eco_repair.tcl
