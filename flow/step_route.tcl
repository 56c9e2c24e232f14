# DETAILED ROUTE OF AN ECO, ONE PASS AT A TIME
# A plain detailed_route on a routed database runs the router's whole schedule from its
# first iteration. Its first three iterations rip up and route every net on a database
# without wires; on one with wires they route only the nets that have none, and each of
# them still visits every clip of the die. On run N's route, resumed from a snapshot
# whose nets all had wires, such an iteration took about 47 minutes at 14 threads, and
# three of them stood before the first repair pass.
#
# So the ECO, and a route resumed from a snapshot (flow/detail_route.tcl), drive the
# router a pass at a time (detailed_route -single_step_dr, then drt::step_dr for each
# pass and drt::step_end, which writes the wires and the violation report): one pass that
# routes only the nets without wires, with the arguments of the schedule's first
# iteration, and then the schedule's own repair passes, its iterations 3 to 10, which rip
# up and route again only around the violations that stand. The first pass also finds
# the violations that the repair passes start from. The route ends early once no
# violation is left.
#
# Each row: the schedule's iteration, then the arguments of its pass in the router's
# order: clip size in global-route cells, clip offset, maze iterations, DRC cost, marker
# cost, fixed-shape cost, marker decay, rip-up mode (0 around violations, 3 only the nets
# without wires) and whether the route follows its guides. The costs are the router's
# defaults, a route shape cost of 8 and a marker cost of 32, as its schedule sets them.
set step_route_passes {
  {0  {7  0 3  8  0  8 0.95 3 1}}
  {3  {7  0 8  8 32 16 0.95 0 0}}
  {4  {7 -1 8  8 32 16 0.95 0 0}}
  {5  {7 -2 8  8 32 16 0.95 0 0}}
  {6  {7 -3 8  8 32 16 0.95 0 0}}
  {7  {7 -4 8  8 32 16 0.95 0 0}}
  {8  {7 -5 8  8 32 16 0.95 0 0}}
  {9  {7 -6 8  8 32 16 0.95 0 0}}
  {10 {7  0 8 16 32 24 0.95 0 0}}
}

# Routes the design in place and leaves in step_route_lines one line for each pass run:
# its iteration and the violations left after it. drc_report is the router's violation
# report; the repair passes start at iteration first_repair; further arguments go to
# detailed_route.
proc step_route { drc_report first_repair args } {
  set ::step_route_lines {}
  detailed_route -single_step_dr -output_drc $drc_report -verbose 1 {*}$args
  foreach row $::step_route_passes {
    lassign $row iteration arguments
    if {$iteration > 0 && $iteration < $first_repair} continue
    drt::step_dr {*}$arguments
    set left [detailed_route_num_drvs]
    set kind [expr {$iteration == 0 ? "nets without wires" : "repair"}]
    lappend ::step_route_lines "router pass of iteration $iteration ($kind): $left violations"
    if {$left == 0} break
  }
  drt::step_end
}
