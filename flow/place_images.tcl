read_db $::env(FLOW_DIR)/8_detail_place.odb
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports
set die [$block getDieArea]
set area [lmap corner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $corner }]

# UNITS
# Synthesis renames most gates, so the registers, which keep their names, show the units.
set units {gen_port 0 u_desc_table 1 u_banks 2 u_tags 3 u_l2 4 u_regs 5 u_clock_reset 6}
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set unit [lindex [split [string map {\\ {}} [$inst getName]] /] 0]
  regsub {\[.*} $unit {} unit
  if {[dict exists $units $unit]} { gui::highlight_inst [$inst getName] [dict get $units $unit] }
}
save_image -area $area -width 600 $reports/place.png
gui::clear_highlights -1

# ESTIMATED CONGESTION
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
gui::set_heatmap RUDY ShowLegend 1
gui::set_heatmap RUDY rebuild
save_image -area $area -width 450 $reports/place_rudy.png
gui::dump_heatmap RUDY $reports/place_rudy.csv

# Bins over the macros are left out of the figures.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [lmap corner [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $corner }]
}
set stream [open $reports/place_rudy.csv]
gets $stream
set bins 0
set over 0
set highest 0.0
while {[gets $stream line] >= 0} {
  lassign [split $line ,] x0 y0 x1 y1 value
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set covered 0
  foreach macro $macros {
    lassign $macro mx0 my0 mx1 my1
    if {$x > $mx0 && $x < $mx1 && $y > $my0 && $y < $my1} { set covered 1 }
  }
  if {$covered} continue
  incr bins
  if {$value > 90.0} { incr over }
  set highest [expr {max($highest, $value)}]
}
close $stream
set summary [open $reports/place_rudy.txt w]
puts $summary [format "RUDY outside the macros: %d bins, %.1f%% of them over 90%%, highest %.0f%%" \
  $bins [expr {100.0 * $over / $bins}] $highest]
close $summary
