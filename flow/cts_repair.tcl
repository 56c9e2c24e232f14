source flow/settings.tcl
source flow/corners.tcl
read_db $::env(FLOW_DIR)/9_cts.odb
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CONSTRAINTS WITH THE TREE
# Read again, the SDC now counts the port budgets from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
set before {}
foreach {corner check} {slow max fast min} {
  lappend before [format "before repair, %s %s: WNS %.1f ps, TNS %.1f ps" $corner \
    [expr {$check eq "max" ? "setup" : "hold"}] \
    [sta::worst_slack -$check -scene $corner] [sta::total_negative_slack -$check -scene $corner]]
}
puts [join $before \n]

# ELECTRICAL AND SETUP
repair_design
repair_timing -setup

# HOLD
# scan_en is freed for the hold repair, so that the shift paths into SI, which sign-off
# times in its own mode, get their buffers too. The margin covers the B0 stepping.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]

detailed_placement
global_connect
check_placement -verbose -report_file_name $::env(FLOW_DIR)/reports/9_repair_placement.rpt
estimate_parasitics -placement

set hold_share [write_summary 9_repair $before]
write_db $::env(FLOW_DIR)/9_repair.odb
if {$hold_share > $hold_area_limit} {
  error [format "hold buffers take %.2f%% of the cell area, the limit is %.0f%%" \
    [expr {100 * $hold_share}] [expr {100 * $hold_area_limit}]]
}
