source flow/settings.tcl
source flow/corners.tcl
read_db $::env(FLOW_DIR)/9_cts.odb
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $cell_padding -right $cell_padding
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

# ELECTRICAL AND SETUP
# scan_en reaches all 15,000 scan flops and clock gates straight from its port. Held by
# case analysis in both modes, it shows no slew, so it is freed while the nets are
# repaired to get its buffer tree.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup

detailed_placement
global_connect
estimate_parasitics -placement
write_summary 9_repair $before
write_db $::env(FLOW_DIR)/9_repair.odb
