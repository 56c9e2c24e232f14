set eco_corner fast
set eco_input  11_eco_shift
set eco_violations 1
set eco_output 11_eco_hold
# Hold at FF is repaired to 5 ps above sign-off's bound, not to the 12 ps margin of the
# stages before the route: the route has already taken what it eats, and every new buffer
# stands on routed wires. The room that B0 needs is measured on the final database
# (make b0-room).
set eco_hold_margin 5
source flow/eco_repair.tcl
