source flow/settings.tcl
read_db $::env(FLOW_DIR)/$::env(FILL_INPUT).odb

# FILL
# Plain fillers only: the decap cells carry M1 obstructions that could touch the routed
# M1 wires. Each threshold voltage needs its own fillers, which carry its implant.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose -report_file_name $::env(FLOW_DIR)/reports/12_fill_placement.rpt

set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} { incr fillers }
}
set summary [open $::env(FLOW_DIR)/reports/12_fill.txt w]
puts $summary "filler cells: $fillers"
close $summary

write_db $::env(FLOW_DIR)/12_fill.odb
