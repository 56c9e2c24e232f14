source flow/settings.tcl
# The router runs alone, on the detailed route's thread count (flow/flow.mk).
set_thread_count $::env(DRT_THREADS)
read_db $::env(FLOW_DIR)/11_eco_setup.odb
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports

set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} { incr unrouted }
}
set lines [list "nets to route in detail: $unrouted"]

# DETAILED ROUTE
# Nets that kept their wires are left alone in the first passes, which route only the
# nets without wires. The route ends after iteration 10, as the A0 route does. A pin
# without access (DRT-1231) stops the router, and its net is then taken off and routed
# again in full.
for {set round 1} {1} {incr round} {
  set log $reports/11_eco_route_$round.log
  if {![catch {tee -file $log [list detailed_route -output_drc $reports/11_eco_route_violations.rpt \
    -droute_end_iter 10 -verbose 1]} err]} break
  set in [open $log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $in]]
  close $in
  if {$round == 3 || ![llength $pins]} { error "detailed route: $err" }
  foreach {- name} $pins {
    set net [[$block findITerm $name] getNet]
    lappend lines "round $round: no access at $name, [$net getName] routed again"
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
lappend lines "router violations: [detailed_route_num_drvs]" \
  "antenna violations: [check_antennas -report_file $reports/11_eco_route_antennas.rpt]"
if {![design_is_routed]} { error "nets are left unrouted" }

write_db $::env(FLOW_DIR)/11_eco_route.odb
set summary [open $reports/11_eco_route.txt w]
puts $summary [join $lines \n]
close $summary
