# HOLD AT ONE CORNER
# Hold is repaired with one corner loaded at a time. With both loaded, OpenSTA gives the
# generated axil_clk the early source latency of FF at SS and the late one of SS at FF,
# which makes some 800 crossings into and out of the register block miss hold by up to
# 170 ps that no single corner sees.
set corner_names [list $hold_corner]
source flow/settings.tcl
source flow/corners.tcl
load_clocked_stage $::env(FLOW_DIR)/$hold_input.odb
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# At SS the hold buffers of FF may have cost setup, which is repaired first.
if {$hold_corner eq "slow"} {
  repair_timing -setup
}

# scan_en is freed, so that the shift paths into SI, which sign-off times in its own
# mode, get their buffers too. The margin covers the B0 stepping.
unset_case_analysis [get_ports scan_en]
repair_hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]

detailed_placement
global_connect
check_placement -verbose -report_file_name $::env(FLOW_DIR)/reports/9_hold_${hold_corner}_placement.rpt
estimate_parasitics -placement

set hold_share [write_summary 9_hold_$hold_corner]
write_db $::env(FLOW_DIR)/9_hold_$hold_corner.odb
if {$hold_share > $hold_area_limit} {
  error [format "hold buffers take %.2f%% of the cell area, the limit is %.0f%%" \
    [expr {100 * $hold_share}] [expr {100 * $hold_area_limit}]]
}
