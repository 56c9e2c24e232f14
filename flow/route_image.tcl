read_db $::env(FLOW_DIR)/final.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set area [lmap corner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $corner }]
set image $::env(FLOW_DIR)/reports/route.png

# ROUTED LAYOUT
# Fill and supply nets are hidden, so that the signal and clock wiring shows.
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area $area -width 420 $image

if {[file size $image] > 300000} { error "$image is [file size $image] bytes, over 300 KB" }
