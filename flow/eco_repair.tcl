# ECO ON THE ROUTED DATABASE
# One corner a session, as in hold repair. The slow session repairs setup and hold at SS
# and leaves the changed nets globally routed; the fast one repairs hold at FF and then
# routes every changed net in detail.
set corner_names [list $eco_corner]
source flow/settings.tcl
source flow/corners.tcl
load_clocked_stage $::env(FLOW_DIR)/$eco_input.odb
set reports $::env(FLOW_DIR)/reports
source flow/route_layers.tcl
read_spef $::env(FLOW_DIR)/11_drt.spef

set before {}
foreach check {max min} {
  lappend before [format "before the ECO, %s: WNS %.1f ps, TNS %.1f ps" \
    [expr {$check eq "max" ? "setup" : "hold"}] [sta::worst_slack -$check] \
    [sta::total_negative_slack -$check]]
}

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
global_route -start_incremental
if {$eco_corner eq "slow"} {
  repair_design -slew_margin $slew_margin
  repair_timing -setup
}
# The hold margin of the stages before the route (flow/settings.tcl), unless the corner's
# script gives the ECO its own.
if {![info exists eco_hold_margin]} { set eco_hold_margin $hold_margin }
lappend before "hold margin of the ECO: $eco_hold_margin ps"
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $eco_hold_margin
set_case_analysis 0 [get_ports scan_en]

# LEGALIZATION
# Only new and resized cells may move, so that the routed wires of the rest stand.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_connect

# The wires of every net on a changed cell are routed again.
set nets [dict create]
foreach inst $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
}
set touched [dict size $nets]

# The fast session also routes again every signal net that the detailed route left in a
# violation (its report, 11_drt_violations.rpt), so that the router takes each afresh
# around the cells and wires that now stand.
set violation_nets 0
if {$eco_corner eq "fast"} {
  set f [open $reports/11_drt_violations.rpt]
  set text [read $f]
  close $f
  foreach line [split $text \n] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
      if {$net eq "NULL"} { error "the violation report names an unknown net $name" }
      if {[$net getSigType] in {POWER GROUND} || [dict exists $nets [$net getName]]} continue
      dict set nets [$net getName] $net
      incr violation_nets
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
tee -variable route_log {global_route -end_incremental -allow_congestion -verbose}
set overflow ""
foreach line [split $route_log \n] {
  regexp {^Total\s.*/\s*(\d+)\s*$} $line -> overflow
}
if {$overflow eq ""} { error "no overflow total in the global route report" }
set lines [concat $before [list "changed cells: [llength $changed], their nets: $touched" \
  "nets of the detailed route's violations routed again: $violation_nets" \
  "global route overflow: $overflow"]]

# DETAILED ROUTE
# Only when either session left a net without wires.
if {$eco_corner eq "fast"} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} { incr unrouted }
  }
  lappend lines "nets to route in detail: $unrouted"
  if {$unrouted > 0} {
    # The router runs alone here, on the detailed route's thread count (flow/flow.mk).
    set_thread_count $::env(DRT_THREADS)
    # Bounded as the detailed route is (flow/detail_route.tcl).
    detailed_route -output_drc $reports/11_eco_violations.rpt -droute_end_iter 10 -verbose 1
    lappend lines "router violations: [detailed_route_num_drvs]"
  }
  if {![design_is_routed]} { error "nets are left unrouted" }
}
write_db $::env(FLOW_DIR)/$eco_output.odb
write_summary $eco_output $lines
if {$overflow > 0} { error "global route overflow $overflow in the ECO" }
