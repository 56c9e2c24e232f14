#!/bin/sh
# OpenROAD takes no script arguments, so they travel in the environment. \
CHECK_ARGS="$*" exec openroad -no_init -no_splash -exit "$0"

# TARGETS
set change_limit 0.03  ;# added and resized cells, of the A0 cells
set row_limit    3     ;# rows that an A0 cell may move up or down
set side_limit   2.0   ;# um that an A0 cell may move sideways
set hold_limit   0.08  ;# hold buffers under this share of the cell area

proc cannot_run { text } {
  puts "FAIL b0_disturbance: $text"
  exit 2
}

if {[llength $::env(CHECK_ARGS)] != 2} { cannot_run "usage: checks/b0_disturbance.tcl A0_DATABASE B0_DATABASE" }
lassign $::env(CHECK_ARGS) start final
foreach database [list $start $final] {
  if {![file isfile $database]} { cannot_run "database $database not found" }
}
if {[file normalize $start] eq [file normalize $final]} { cannot_run "both arguments name $start" }

# CELLS
# Fill is left out on both sides: the ECO takes the A0 fillers out and fills again.
# Taps and macros count, and must not move.
proc cells { block } {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" && [string match FILLER* [$master getName]]} continue
    dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient] \
      [expr {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"}]]
  }
  return $cells
}

read_db $start
set was [cells [ord::get_db_block]]
set row_height [[lindex [[ord::get_db_block] getRows] 0] getSite]
set row_height [$row_height getHeight]
set final_db [odb::dbDatabase_create]
odb::read_db $final_db $final
set block [[$final_db getChip] getBlock]
set now [cells $block]
set dbu [$block getDbUnitsPerMicron]
if {![dict size $was] || ![dict size $now]} { cannot_run "a database holds no cells" }

# CHANGES
set added 0
set removed {}
set resized 0
set moved 0
set fixed_moved {}
set most_rows 0.0
set most_side 0.0
set most_distance 0.0
set farthest ""
dict for {name cell} $now {
  if {![dict exists $was $name]} {
    incr added
    continue
  }
  lassign [dict get $was $name] master_was x_was y_was orient_was
  lassign $cell master x y orient fixed
  if {$master ne $master_was} { incr resized }
  if {$x == $x_was && $y == $y_was && $orient eq $orient_was} continue
  incr moved
  if {$fixed} { lappend fixed_moved $name }
  set most_rows [expr {max($most_rows, abs($y - $y_was) / double($row_height))}]
  set most_side [expr {max($most_side, abs($x - $x_was) / double($dbu))}]
  set distance [expr {(abs($x - $x_was) + abs($y - $y_was)) / double($dbu)}]
  if {$distance > $most_distance} {
    set most_distance $distance
    set farthest $name
  }
}
dict for {name cell} $was {
  if {![dict exists $now $name]} { lappend removed $name }
}
set share [expr {double($added + $resized) / [dict size $was]}]
puts [format "%s against %s: %d A0 cells, %d added, %d resized, %d removed, %d moved" \
  [file tail $final] [file tail $start] [dict size $was] $added $resized [llength $removed] $moved]
if {$moved} { puts [format "farthest move %.2f um in all, %s" $most_distance $farthest] }

# HOLD BUFFERS
# As in checks/hold_buffers.tcl: instances named hold and a number, against the cell
# area without taps, fill, decap and macros.
set cell_area 0.0
set hold_area 0.0
set holds 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} continue
  set area [expr {double([$master getArea]) / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr holds
    set hold_area [expr {$hold_area + $area}]
  }
}
set hold_share [expr {$hold_area / $cell_area}]

# VERDICT
set failures 0
proc result { ok detail } {
  global failures
  puts "[expr {$ok ? {PASS} : {FAIL}}] b0_disturbance: $detail"
  if {!$ok} { incr failures }
}
result [expr {$share <= $change_limit}] [format "added and resized %d, %.2f%% of the A0 cells, limit %.0f%%" \
  [expr {$added + $resized}] [expr {100 * $share}] [expr {100 * $change_limit}]]
result [expr {![llength $removed]}] [string trim "removed [llength $removed] A0 cells [lrange $removed 0 4]"]
result [expr {![llength $fixed_moved]}] [string trim "moved [llength $fixed_moved] macros and taps [lrange $fixed_moved 0 4]"]
result [expr {$most_rows <= $row_limit && $most_side <= $side_limit}] [format \
  "largest move %.0f rows up or down and %.2f um sideways, limit %d rows (%.2f um) and %.2f um" \
  $most_rows $most_side $row_limit [expr {$row_limit * $row_height / double($dbu)}] $side_limit]
result [expr {$hold_share < $hold_limit}] [format "%d hold buffers, %.2f%% of the cell area, limit under %.0f%%" \
  $holds [expr {100 * $hold_share}] [expr {100 * $hold_limit}]]
exit [expr {$failures > 0}]
