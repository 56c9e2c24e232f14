source flow/settings.tcl
source flow/load.tcl
load_stage $::env(FLOW_DIR)/8_detail_place.odb

set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# CONSTRAINTS
# An unconstrained endpoint, an unclocked register or a loop fails the flow.
set setup_report $reports/check_setup.rpt
check_setup -verbose > $setup_report
set stream [open $setup_report]
set findings [regexp -all -line {^Warning} [read $stream]]
close $stream
if {$findings > 0} {
  error "check_setup: $findings findings, see $setup_report"
}

# CELLS
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {[string match TAPCELL* [$master getName]]} {
    dict incr counts taps
  } else {
    dict incr counts cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { dict incr counts slvt }
  }
}

# SLOW CORNER TIMING
# Clocks are ideal until the tree is built.
set summary [open $reports/place_summary.txt w]
set core [$block getCoreArea]
set die [$block getDieArea]
puts $summary [format "die %.3f x %.3f um, core %.3f x %.3f um" \
  [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] \
  [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
puts $summary "synthesis cells: [[odb::dbIntProperty_find $block synth_cell_count] getValue]"
puts $summary [format "placed cells: %d (SLVT %.1f%%), taps and endcaps: %d, macros: %d" \
  [dict get $counts cells] [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}] \
  [dict get $counts taps] [dict get $counts macros]]
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $summary [format "hold WNS %.1f ps" [sta::worst_slack -min]]
close $summary

# WORST PATHS
# One path to each of the ten worst endpoints, with the cells between its ends.
set paths [open $reports/place_worst_paths.txt w]
puts $paths [format "%8s %6s %6s  %-60s %s" slack cells logic startpoint endpoint]
set worst [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
foreach path_end [lrange $worst 0 9] {
  set cells -1
  set logic -1
  foreach pin [[$path_end path] pins] {
    if {![$pin is_driver] || [$pin is_top_level_port]} continue
    incr cells
    if {![regexp {^(BUF|INV)} [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]]} { incr logic }
  }
  puts $paths [format "%8.1f %6d %6d  %-60s %s" [expr {[$path_end slack] * 1e12}] $cells $logic \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $paths

# CRITICAL ENDPOINTS BY REGISTER GROUP
# Endpoints within 50 ps of failing, grouped by the register's unit and name without bit
# indices, so that the table names the RTL signals at both ends. A clock gate is named
# by a register that it clocks.
proc register_group { pin } {
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_name [get_lib_cells -of_objects $cell]]]} {
    set gated [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $cell]/GCLK]] -filter "direction==input"]
    return "clock gate of [register_group [lindex $gated 0]]"
  }
  set name [string map {\\ {}} [get_full_name $pin]]
  regsub {\$_[A-Z0-9_]+_/[A-Z]+$|/[A-Z]+$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}
set groups {}
set worst_slack {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 50] {
  set key "[register_group [get_property $path_end startpoint]] -> [register_group [get_property $path_end endpoint]]"
  dict incr groups $key
  set slack [expr {[$path_end slack] * 1e12}]
  if {![dict exists $worst_slack $key] || [dict get $worst_slack $key] > $slack} { dict set worst_slack $key $slack }
}
set table [open $reports/place_critical_groups.txt w]
puts $table [format "%9s %8s  %s" endpoints worst "start -> end"]
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
  puts $table [format "%9d %8.1f  %s" $count [dict get $worst_slack $key] $key]
}
close $table

report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} \
  -format full_clock_expanded > $reports/place_worst_paths_full.rpt
report_design_area

# SUPPLY
check_power_grid -net VDD -error_file $reports/place_vdd_unconnected.rpt
check_power_grid -net VSS -error_file $reports/place_vss_unconnected.rpt
