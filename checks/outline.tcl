#!/bin/sh
# OpenROAD takes no script arguments, so they travel in the environment. \
CHECK_ARGS="$*" exec openroad -no_init -no_splash -exit "$0"

# TARGETS
set target_aspect      1.5    ;# width over height
set aspect_tolerance   0.01   ;# relative
set target_utilization 0.54   ;# cells and macros at synthesis over the core
set utilization_margin 0.005

proc cannot_run { text } {
  puts "FAIL outline: $text"
  exit 2
}

if {[llength $::env(CHECK_ARGS)] != 1} { cannot_run "usage: checks/outline.tcl DATABASE" }
set database [lindex $::env(CHECK_ARGS) 0]
if {![file isfile $database]} { cannot_run "database $database not found" }
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result { ok label detail } {
  global failures
  puts "[expr {$ok ? {PASS} : {FAIL}}] $label: $detail"
  if {!$ok} { incr failures }
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
if {$die_height <= 0 || $core_height <= 0} { cannot_run "the database has no floorplan" }
result [[$block getDieAreaPolygon] isRect] "rectangular outline" \
  [format "die %.3f x %.3f um" $die_width $die_height]
foreach {name width height} [list die $die_width $die_height core $core_width $core_height] {
  set aspect [expr {$width / $height}]
  set error [expr {$aspect / $target_aspect - 1}]
  result [expr {abs($error) <= $aspect_tolerance}] "$name aspect" \
    [format "%.4f, %+.2f%% from %.1f, limit %.0f%%" $aspect [expr {100 * $error}] $target_aspect \
      [expr {100 * $aspect_tolerance}]]
}

# STARTING UTILIZATION
set property [odb::dbDoubleProperty_find $block synth_cell_area_um2]
if {$property eq "NULL"} { cannot_run "the database does not hold synth_cell_area_um2" }
set core_area [expr {$core_width * $core_height}]
set starting [expr {[$property getValue] / $core_area}]
result [expr {abs($starting - $target_utilization) <= $utilization_margin}] "starting utilization" \
  [format "%.2f%% (%.1f um2 of cells and macros at synthesis in %.1f um2 of core), target %.0f%%" \
    [expr {100 * $starting}] [$property getValue] $core_area [expr {100 * $target_utilization}]]

# FINAL UTILIZATION
# Standard cells, taps and macros over the core. Fill and decap (CORE SPACER) are left out.
set cells 0.0
set taps 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getArea]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match ENDCAP* [$master getType]]} {
    set taps [expr {$taps + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cells [expr {$cells + $area}]
  }
}
puts [format "final utilization of %s: %.2f%% (cells %.1f, taps %.1f, macros %.1f um2)" [file tail $database] \
  [expr {100 * ($cells + $taps + $macros) / $core_area}] $cells $taps $macros]

puts [expr {$failures ? "FAIL outline" : "PASS outline"}]
exit [expr {$failures > 0}]
