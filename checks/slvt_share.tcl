#!/bin/sh
# OpenROAD takes no script arguments, so they travel in the environment. \
CHECK_ARGS="$*" exec openroad -no_init -no_splash -exit "$0"

# TARGET
set slvt_limit 0.35  ;# of standard cells, by count

proc cannot_run { text } {
  puts "FAIL slvt_share: $text"
  exit 2
}

if {[llength $::env(CHECK_ARGS)] != 1} { cannot_run "usage: checks/slvt_share.tcl DATABASE" }
set database [lindex $::env(CHECK_ARGS) 0]
if {![file isfile $database]} { cannot_run "database $database not found" }
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELLS BY THRESHOLD
# Taps (LEF class CORE WELLTAP, end caps too), fill and decap (CORE SPACER on ASAP7) and
# the macros are left out. Tie cells count.
set counts {L 0 R 0 SL 0}
set areas {L 0.0 R 0.0 SL 0.0}
set left_out {}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    dict incr left_out macros
    continue
  }
  if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    dict incr left_out taps
    continue
  }
  if {$type eq "CORE_SPACER"} {
    dict incr left_out "fill and decap"
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    lappend unknown [$master getName]
    continue
  }
  dict incr counts $flavor
  dict set areas $flavor [expr {[dict get $areas $flavor] + double([$master getArea]) / $dbu / $dbu}]
}
if {[llength $unknown]} { cannot_run "[llength $unknown] cells of no known threshold: [lsort -unique $unknown]" }
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} { cannot_run "no standard cells in $database" }
set total_area [tcl::mathop::+ {*}[dict values $areas]]

set by_count {}
set by_area {}
foreach {flavor name} {L LVT R RVT SL SLVT} {
  lappend by_count [format "%s %d (%.1f%%)" $name [dict get $counts $flavor] [expr {100.0 * [dict get $counts $flavor] / $total}]]
  lappend by_area [format "%s %.1f%%" $name [expr {100.0 * [dict get $areas $flavor] / $total_area}]]
}
puts "[file tail $database]: $total standard cells, [join $by_count {, }]"
puts "by area: [join $by_area {, }]"
set ignored {}
dict for {kind count} $left_out { lappend ignored "$count $kind" }
puts "left out: [join $ignored {, }]"

# VERDICT
set share [expr {double([dict get $counts SL]) / $total}]
set line [format "SLVT share %.1f%% of standard cells, limit %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
if {$share <= $slvt_limit} {
  puts "PASS slvt_share: $line"
  exit 0
}
puts "FAIL slvt_share: $line"
exit 1
