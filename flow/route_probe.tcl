# ROUTE PROBE
# The detailed router's first iteration alone, on a global-routed database, to show where
# its violations sit before the later iterations repair them. PROBE_STAGE names the
# database (10_hold by default); the report and database go to reports/ and probe_drt0.odb.
# A database without global routes (a clock-tree stage) is first routed globally with the
# pin access and layers of flow/global_route.tcl, without its repair, so that the router
# can be judged before timing repair ends.
source flow/settings.tcl
source flow/load.tcl
set stage [expr {[info exists ::env(PROBE_STAGE)] ? $::env(PROBE_STAGE) : "10_hold"}]
load_stage $::env(FLOW_DIR)/$stage.odb
set reports $::env(FLOW_DIR)/reports
if {![grt::have_routes]} {
  source flow/route_layers.tcl
  pin_access
  global_route -congestion_report_file $reports/probe_grt_congestion.rpt -allow_congestion -verbose
}

# Every placed standard cell with its master and outline, so that flow/drc_cells.py can
# count the violations that sit on each kind of cell.
set stream [open $reports/probe_drt0_cells.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER}} continue
  set box [$inst getBBox]
  puts $stream "[$master getName] [lmap corner [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $corner }]"
}
close $stream

detailed_route -droute_end_iter 0 -output_drc $reports/probe_drt0_violations.rpt -verbose 1
puts "probe: [detailed_route_num_drvs] violations after the first iteration"
write_db $::env(FLOW_DIR)/probe_drt0.odb

# Macro outlines for the picture of the violations.
set stream [open $reports/probe_drt0_macros.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $stream "[$inst getName] [lmap corner [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $corner }]"
}
close $stream
set die [[ord::get_db_block] getDieArea]
set stream [open $reports/route_probe_die.txt w]
puts $stream "die [ord::dbu_to_microns [$die xMax]] x [ord::dbu_to_microns [$die yMax]]"
close $stream
