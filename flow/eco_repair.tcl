# ECO ON THE ROUTED DATABASE
# One corner and mode a session, as in hold repair. The slow session repairs slew, setup
# and hold at SS in func; the shift session repairs hold at FF with the shift constraints,
# the only ones that time the AXI4-Lite inputs against clk itself; the last session
# (eco_violations) repairs hold at FF in func. Each leaves the changed nets globally routed,
# and a session of its own routes them in detail (flow/eco_route.tcl).
if {![info exists eco_mode]} { set eco_mode func }
if {![info exists eco_violations]} { set eco_violations 0 }
if {$eco_mode eq "shift"} { set ::env(FLOW_SDC) constraints/sylvanite_sb_shift.sdc }
set corner_names [list $eco_corner]
source flow/settings.tcl
if {$eco_mode eq "shift"} { source flow/shift_views.tcl }
source flow/corners.tcl
set reports $::env(FLOW_DIR)/reports

# PARASITICS
# The resizer times the nets it changes only with a source of estimates of its own, which
# read_spef does not set: without one it warns (EST-0027) and times its new nets with wire
# load models. So every net is estimated from placement first, and the extraction then
# replaces the estimates of all nets that keep their wires.
# Nets that an earlier session changed have lost their wires, and their entries in the
# extraction name pins they no longer have (STA-1651), so each of them takes its
# placement estimate again. With several corners loaded the extraction is read for each
# corner by name: read once, it left FF hold 6 ps off sign-off's on another block (the
# closing notes of the sign-off command).
proc eco_parasitics {} {
  estimate_parasitics -placement
  foreach corner $::corner_names { read_spef -corner $corner $::env(FLOW_DIR)/11_drt.spef }
  set estimated 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL"} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    est::estimate_parasitic_net [get_nets [$net getName]]
    incr estimated
  }
  return $estimated
}

# DATABASE AND CONSTRAINTS
source flow/load_routed.tcl
lassign [load_routed_stage $::env(FLOW_DIR)/$eco_input.odb eco_parasitics] picked estimated
# The layers' derating needs the technology, which comes with the database.
source flow/route_layers.tcl

set before {}
foreach corner $corner_names {
  foreach check {max min} {
    lappend before [format "before the ECO, %s %s: WNS %.1f ps, TNS %.1f ps" $corner \
      [expr {$check eq "max" ? "setup" : "hold"}] [sta::worst_slack -$check -scene $corner] \
      [sta::total_negative_slack -$check -scene $corner]]
  }
}

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
global_route -start_incremental
# The stages before the route hold slew 35% under the A0 limit, B0's 100 ps. On the
# extraction of run J's route, 1,492 data nets were over 97.5 ps at SS and 112 pins over
# 150 ps; repairing them all took 1,730 buffers and overflowed the ECO's global route by
# 76 (runs, route_signoff_j). The ECO aims 20% under the limit, 120 ps, and leaves the
# nets between 100 and 120 ps to B0, whose 3% budget holds them.
set eco_slew_margin 20
if {$eco_corner eq "slow" && $eco_mode eq "func"} {
  repair_design -slew_margin $eco_slew_margin
  # No buffer is removed: that would join two routed nets, and the global router's merge
  # of their routes stopped the session (GRT-0703) on run J's database.
  repair_timing -setup -skip_buffer_removal
}
# The hold margin of the stages before the route (flow/settings.tcl), unless the corner's
# script gives the ECO its own.
if {![info exists eco_hold_margin]} { set eco_hold_margin $hold_margin }
lappend before "hold margin of the ECO: $eco_hold_margin ps"
# In func, scan_en is freed for the repair, so that the scan paths are timed too.
if {$eco_mode eq "func"} { unset_case_analysis [get_ports scan_en] }
repair_timing -hold -hold_margin $eco_hold_margin
if {$eco_mode eq "func"} { set_case_analysis 0 [get_ports scan_en] }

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

# The last session also takes the wires off every signal net that the detailed route left
# in a violation (its report, 11_drt_violations.rpt), so that the router takes each afresh
# around the cells and wires that now stand.
set violation_nets 0
if {$eco_violations} {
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
# A small overflow is left to the detailed route, whose violations the routing check
# counts; the summary keeps the figure.
tee -variable route_log {global_route -end_incremental -allow_congestion -verbose}
set overflow ""
foreach line [split $route_log \n] {
  regexp {^Total\s.*/\s*(\d+)\s*$} $line -> overflow
}
if {$overflow eq ""} { error "no overflow total in the global route report" }
set lines [concat $before [list "port budgets: $picked" \
  "nets without wires, estimated from placement: $estimated" \
  "changed cells: [llength $changed], their nets: $touched" \
  "nets of the detailed route's violations routed again: $violation_nets" \
  "global route overflow: $overflow"]]

write_db $::env(FLOW_DIR)/$eco_output.odb
write_summary $eco_output $lines
