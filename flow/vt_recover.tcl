# THRESHOLD VOLTAGE RECOVERY
# Leakage at SS is about 7 times LVT's for SLVT cells and 7 times RVT's for LVT cells.
# Every logic cell and flop with setup slack to spare moves to RVT, or an SLVT cell that
# can't to LVT. Clock tree cells and clock gates keep their threshold, so that the tree's
# balance stands.
set corner_names slow
source flow/settings.tcl
source flow/corners.tcl
load_clocked_stage $::env(FLOW_DIR)/9_repair.odb
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]

# Standard cells only: the macros' 1.55 mW at SS would hide the change.
proc leakage_mw {} {
  tee -quiet -variable text {report_power -corner slow}
  foreach group {Total Macro} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> leakage($group)]} {
      error "no $group line in report_power"
    }
  }
  return [expr {($leakage(Total) - $leakage(Macro)) * 1e3}]
}

proc vt_counts {} {
  set counts {L 0 R 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} { dict incr counts $vt }
  }
  return $counts
}

# CANDIDATES
# Each with the pins whose worst slack covers every path through it: the outputs, and a
# flop's data inputs as well.
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $name -> stem vt]} continue
  if {[string match ICG* $name] || [$master getType] ne "CORE"} continue
  set instance_name [string map {\\ {}} [$inst getName]]
  set clock_cell [regexp {^(clkbuf|clkload|delaybuf|clkpad)} $instance_name]
  set pins {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$term getSigType] in {POWER GROUND}} continue
    set pin_name [[$term getMTerm] getName]
    if {[$term isOutputSignal]} {
      if {[$net getSigType] eq "CLOCK"} { set clock_cell 1 }
      lappend pins [get_pins $instance_name/$pin_name]
    } elseif {[string match SDF* $name] && $pin_name in {D SI SE}} {
      lappend pins [get_pins $instance_name/$pin_name]
    }
  }
  if {$clock_cell || ![llength $pins]} continue
  dict set candidates $inst [list $stem $vt $pins]
}
puts "vt recovery: [dict size $candidates] candidates"

proc instance_slack { pins } {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

set leakage_before [leakage_mw]
set counts_before [vt_counts]
set wns_before [sta::worst_slack -max]

# ROUNDS
# Cells with more slack than the round's threshold move together. Any moved cell left
# under the margin goes back, until none is.
set vt_margin 40.0   ;# ps at SS, kept for routing
proc swap { inst master } {
  $inst swapMaster [[ord::get_db] findMaster $master]
}
foreach {target threshold} {R 300 R 200 R 140 R 100 R 70 L 150 L 100 L 70 L 50} {
  # Slacks are all read before the first swap, since a swap makes the next read update
  # the timing.
  set picked {}
  foreach inst [dict keys $candidates] {
    lassign [dict get $candidates $inst] stem vt pins
    if {$vt eq $target || ($target eq "L" && $vt ne "SL")} continue
    if {[$db findMaster ${stem}$target] eq "NULL"} continue
    if {[instance_slack $pins] > $threshold} { lappend picked $inst }
  }
  set moved {}
  foreach inst $picked {
    lassign [dict get $candidates $inst] stem vt
    swap $inst ${stem}$target
    dict set moved $inst $vt
  }
  estimate_parasitics -placement
  set reverted 0
  while {1} {
    set back {}
    dict for {inst vt} $moved {
      lassign [dict get $candidates $inst] stem - pins
      if {[instance_slack $pins] < $vt_margin} { lappend back $inst }
    }
    if {![llength $back]} break
    foreach inst $back {
      swap $inst [lindex [dict get $candidates $inst] 0][dict get $moved $inst]
      dict unset moved $inst
      incr reverted
    }
    estimate_parasitics -placement
  }
  dict for {inst vt} $moved {
    dict set candidates $inst [lreplace [dict get $candidates $inst] 1 1 $target]
  }
  puts [format "vt recovery: to %s above %3d ps: %6d moved, %5d of them back, WNS %.1f ps" \
    $target $threshold [expr {[dict size $moved] + $reverted}] $reverted [sta::worst_slack -max]]
}

# ELECTRICAL AND SETUP
# Weaker drive can break a slew limit, which repair_design mends, and its buffers can
# cost setup.
repair_design -slew_margin $slew_margin
repair_timing -setup
detailed_placement
global_connect
estimate_parasitics -placement

set leakage_after [leakage_mw]
set counts_after [vt_counts]
write_summary 9_vt [list \
  [format "standard-cell leakage at SS: %.3f mW before, %.3f mW after" $leakage_before $leakage_after] \
  "cells by threshold before: $counts_before" \
  "cells by threshold after: $counts_after" \
  [format "setup WNS at SS before: %.1f ps" $wns_before]]
write_db $::env(FLOW_DIR)/9_vt.odb
