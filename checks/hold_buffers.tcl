#!/bin/sh
# OpenROAD takes no script arguments, so they travel in the environment. \
CHECK_ARGS="$*" exec openroad -no_init -no_splash -exit "$0"

# TARGETS
set hold_limits {A0 0.05 B0 0.08}  ;# hold buffer area under this share of cell area

proc cannot_run { text } {
  puts "FAIL hold_buffers: $text"
  exit 2
}

set arguments $::env(CHECK_ARGS)
set stepping A0
if {[lindex $arguments 0] eq "-stepping"} {
  set stepping [lindex $arguments 1]
  set arguments [lrange $arguments 2 end]
}
if {[llength $arguments] != 1 || ![dict exists $hold_limits $stepping]} {
  cannot_run "usage: checks/hold_buffers.tcl \[-stepping A0|B0\] DATABASE"
}
set database [lindex $arguments 0]
if {![file isfile $database]} { cannot_run "database $database not found" }
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREAS
# repair_timing -hold names each buffer it inserts hold1, hold2 and so on, and only hold
# repair uses that name. Cell area leaves out taps, fill, decap and the macros.
set cell_area 0.0
set hold_area 0.0
set holds 0
set masters {}
set strange {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || $type in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $type]} continue
  set area [expr {double([$master getArea]) / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  incr holds
  set hold_area [expr {$hold_area + $area}]
  dict incr masters [$master getName]
  if {![regexp {^(BUF|HB)} [$master getName]]} { lappend strange "[$inst getName] ([$master getName])" }
}
if {$cell_area == 0} { cannot_run "no standard cells in $database" }
if {[llength $strange]} { cannot_run "[llength $strange] hold* instances are no buffers: [lrange $strange 0 4]" }

set share [expr {$hold_area / $cell_area}]
puts [format "%s: %d hold buffers, %.1f um2 of %.1f um2 cell area, %.2f%%" \
  [file tail $database] $holds $hold_area $cell_area [expr {100 * $share}]]
if {$holds == 0} {
  puts "NOTE no instance named hold<N>: the database has not been through hold repair, or it added nothing"
} else {
  set used {}
  foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $masters] { lappend used "$count $name" }
  puts "masters: [join $used {, }]"
}

# VERDICT
dict for {name limit} $hold_limits {
  set line [format "%s hold buffers %.2f%% of cell area, limit under %.0f%%" $name [expr {100 * $share}] [expr {100 * $limit}]]
  if {$name ne $stepping} {
    puts "NOTE $line"
  } elseif {$share < $limit} {
    puts "PASS hold_buffers: $line"
    set verdict 0
  } else {
    puts "FAIL hold_buffers: $line"
    set verdict 1
  }
}
exit $verdict
