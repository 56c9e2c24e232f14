# DETAILED ROUTE OF AN ECO, ONE PASS AT A TIME
# A plain detailed_route on a routed database runs the router's whole schedule from its
# first iteration. Its first three iterations rip up and route every net on a database
# without wires; on one with wires they route only the nets that have none, and each of
# them still visits every clip of the die. On run N's route, resumed from a snapshot
# whose nets all had wires, such an iteration took about 47 minutes at 14 threads, and
# three of them stood before the first repair pass.
#
# So the ECO drives the router a pass at a time (detailed_route -single_step_dr, then
# drt::step_dr for each pass and drt::step_end, which writes the wires and the violation
# report): one pass that routes only the nets without wires, with the arguments of the
# schedule's first iteration, and then the schedule's own repair passes, its iterations 3
# to 10, which rip up and route again only around the violations that stand. The route
# ends early once no violation is left.
#
# The arguments of each pass, in the router's order: clip size in global-route cells,
# clip offset, maze iterations, DRC cost, marker cost, fixed-shape cost, marker decay,
# rip-up mode (0 around violations, 3 only the nets without wires) and whether the route
# follows its guides. The costs are the router's defaults, a route shape cost of 8 and a
# marker cost of 32, as its schedule sets them.
set step_route_passes {
  {7  0 3  8  0  8 0.95 3 1}
  {7  0 8  8 32 16 0.95 0 0}
  {7 -1 8  8 32 16 0.95 0 0}
  {7 -2 8  8 32 16 0.95 0 0}
  {7 -3 8  8 32 16 0.95 0 0}
  {7 -4 8  8 32 16 0.95 0 0}
  {7 -5 8  8 32 16 0.95 0 0}
  {7 -6 8  8 32 16 0.95 0 0}
  {7  0 8 16 32 24 0.95 0 0}
}

# Routes the design in place and leaves in step_route_lines one line for each pass run:
# its number and the violations left after it. drc_report is the router's violation
# report.
proc step_route { drc_report } {
  set ::step_route_lines {}
  detailed_route -single_step_dr -output_drc $drc_report -verbose 1
  set pass 0
  foreach arguments $::step_route_passes {
    drt::step_dr {*}$arguments
    set left [detailed_route_num_drvs]
    set kind [expr {[lindex $arguments 7] == 3 ? "nets without wires" : "repair"}]
    lappend ::step_route_lines "router pass $pass ($kind): $left violations"
    incr pass
    if {$left == 0} break
  }
  drt::step_end
}
