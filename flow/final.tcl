set corner_names slow
source flow/settings.tcl
source flow/corners.tcl
set_thread_count $::env(FLOW_THREADS)
load_clocked_stage $::env(FLOW_DIR)/12_fill.odb
set reports $::env(FLOW_DIR)/reports
global_connect

write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def

# STRAP LAYERS
# The platform gives M8 and M9 no resistance, which stops any drop analysis. These are
# the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/final.spef
read_spef $::env(FLOW_DIR)/final.spef

# FINAL TIMING
# SS here, FF in a session of its own that reads the same SPEF.
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {fanout cap slew} > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  > $reports/final_hold.rpt
report_clock_skew -setup > $reports/final_skew.rpt
report_clock_skew -hold >> $reports/final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt

set block [ord::get_db_block]
set core [$block getCoreArea]
set lines [list [format "core %.3f x %.3f um" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]]
lappend lines {*}[insertion_summary]
write_summary final $lines
