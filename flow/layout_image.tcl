# LAYOUT PICTURE
# Units in colour, the macros, and the M8 and M9 supply straps, without signal wiring.
# LAYOUT_STAGE names the database (final by default).
set stage [expr {[info exists ::env(LAYOUT_STAGE)] ? $::env(LAYOUT_STAGE) : "final"}]
read_db $::env(FLOW_DIR)/$stage.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set area [lmap corner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $corner }]

set units {gen_port 0 u_desc_table 1 u_banks 2 u_tags 3 u_l2 4 u_regs 5 u_clock_reset 6}
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Shape Types/*" visible true
foreach layer {M8 M9} {
  gui::set_display_controls "Layers/$layer" visible true
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    gui::highlight_inst [$inst getName] 7
    continue
  }
  set unit [lindex [split [string map {\\ {}} [$inst getName]] /] 0]
  regsub {\[.*} $unit {} unit
  if {[dict exists $units $unit]} { gui::highlight_inst [$inst getName] [dict get $units $unit] }
}
set image $::env(FLOW_DIR)/reports/layout.png
save_image -area $area -width 560 $image
if {[file size $image] > 300000} { error "$image is [file size $image] bytes, over 300 KB" }
