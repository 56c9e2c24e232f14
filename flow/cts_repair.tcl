source flow/settings.tcl
source flow/corners.tcl
read_db $::env(FLOW_DIR)/9_cts.odb
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $cell_padding -right $cell_padding
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]

# THE TREE STAYS AS BUILT
# Timing repair treated cells of the tree as data cells: it made delay cells and tree
# buffers SLVT or swapped them for faster cells, which moved some groups 55 ps early,
# and legalization after hold repair moved others. The register spread at SS grew from
# 57.9 ps after the tree to 170.4 ps after hold repair. Every cell and net of the tree,
# from clk through buffers, delay cells, inverters and clock gates to the flops and
# macros, is kept from legalization, and all but the gates from repair, in this stage
# and every later one.
set block [ord::get_db_block]
set tree_cells 0
set tree_nets {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $tree_nets $net]} continue
  dict set tree_nets $net 1
  $net setDoNotTouch 1
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {![regexp {^(BUF|HB|INV|ICG)} [[$inst getMaster] getName]]} continue
    if {[string match ICG* [[$inst getMaster] getName]] && [[$term getMTerm] getName] ne "CLK"} continue
    # A gate can take no other master (ICG cells are not for use), and held untouched
    # its enable net could get no buffer.
    if {![string match ICG* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
    $inst setPlacementStatus FIRM
    incr tree_cells
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
    }
  }
}
puts "clock tree kept as built: $tree_cells cells, [dict size $tree_nets] nets"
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
