source flow/settings.tcl
source flow/load.tcl
load_stage $::env(FLOW_SYNTH_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL AREA AT SYNTHESIS
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![$master isBlock]} { incr cell_count }
}

# ABC's buffers go, and placement repair buffers again where the wires need it.
remove_buffers

# CORE SIZE
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {$cell_area / $core_utilization}]
set core_width [expr {round(sqrt($core_area * $core_aspect) / $site_width) * $site_width}]
set core_height [expr {round($core_width / $core_aspect / $row_height) * $row_height}]

# BANK ROW FIT
# Four bank pairs, each two banks around one pin channel, must fit in the core width.
set bank [[ord::get_db] findMaster fakeram_256x64]
set bank_width [expr {double([$bank getWidth]) / $dbu}]
set pair_width [expr {2 * $bank_width + $bank_channel}]
if {4 * $pair_width > $core_width} {
  error "bank row needs [expr {4 * $pair_width}] um, core is $core_width um wide"
}
puts [format "bank row: %.2f of %.2f um, %.2f um between pairs" \
  [expr {4 * $pair_width}] $core_width [expr {$core_width / 4 - $pair_width}]]

# OUTLINE, ROWS AND TRACKS
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# The floorplan check holds the core to this figure.
odb::dbDoubleProperty_create $block synth_cell_area_um2 $cell_area
odb::dbIntProperty_create $block synth_cell_count $cell_count

set report [open $::env(FLOW_DIR)/reports/floorplan.txt w]
puts $report "synthesis cells (without macros): $cell_count"
puts $report [format "synthesis area (cells and macros): %.1f um2" $cell_area]
puts $report [format "core: %.3f x %.3f um, die: %.3f x %.3f um" \
  $core_width $core_height $die_width $die_height]
close $report

write_db $::env(FLOW_DIR)/2_floorplan.odb
