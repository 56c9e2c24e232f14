# SECOND ROUND OF THE A0 ECO, SS SESSION
# The session of flow/eco_slow.tcl, on the first round's detailed route and its
# extraction (flow/flow.mk, eco2-repair), with setup repaired to a margin. The first
# round's session estimated the nets that it changed from placement and met setup at
# +0.1 ps by those estimates; routed, the same paths missed by up to 53.1 ps, and on the
# worst of them the net of one resized buffer came out at 14.0 fF with 20.3 ps of wire
# delay, against 6.2 fF and 3.7 ps estimated (runs, eco_n). The margin covers one such net
# on a path.
set eco_corner slow
set eco_input  $::env(ECO_INPUT)
set eco_output 11_eco_slow
set eco2_setup_margin 25
rename repair_timing eco2_repair_timing
proc repair_timing { args } {
  if {"-setup" in $args} { lappend args -setup_margin $::eco2_setup_margin }
  eco2_repair_timing {*}$args
}
source flow/eco_repair.tcl
