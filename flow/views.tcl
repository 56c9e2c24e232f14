set step $::env(VIEW_STEP)
set views $::env(FLOW_DIR)/views
file mkdir $views
set spef $::env(FLOW_DIR)/final.spef
if {![file exists $spef]} { error "$spef is missing" }

# TIMING VIEWS
# One corner a session, since with both loaded the fast view gets slow clock-to-output
# figures. The ports' driving cells are left out, or their delay would count into every
# arc of the model and again at the top.
if {[string match lib-* $step]} {
  set corner_names [string range $step 4 end]
  source flow/settings.tcl
  source flow/corners.tcl
  if {$corner_names eq "typ"} { source flow/typical.tcl }
  set_thread_count $::env(FLOW_THREADS)
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell { args } {}
  load_clocked_stage $::env(FLOW_DIR)/final.odb
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell
  read_spef $spef
  write_timing_model -library_name sylvanite_sb_$corner_names -cell_name sylvanite_sb \
    $views/sylvanite_sb_$corner_names.lib
  exit
}

# CONSTRAINTS, NETLIST AND ABSTRACT
# The mode's SDC as the tools read it, with the port budgets counted out.
set mode [string range $step 4 end]
set corner_names slow
source flow/settings.tcl
source flow/corners.tcl
set_thread_count $::env(FLOW_THREADS)
set ::env(FLOW_SDC) [string map [list _func.sdc _$mode.sdc] $::env(FLOW_SDC)]
load_clocked_stage $::env(FLOW_DIR)/final.odb
write_sdc -digits 3 $views/sylvanite_sb_$mode.sdc
if {$mode eq "func"} {
  # Taps and fillers have no function and no timing view.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER)} [$master getName]]} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $views/sylvanite_sb.v
  write_verilog -include_pwr_gnd -remove_cells $physical $views/sylvanite_sb_pg.v
  write_abstract_lef -bloat_occupied_layers $views/sylvanite_sb.lef
  file copy -force $spef $views/sylvanite_sb.spef
  file copy -force $::env(FLOW_DIR)/final.gds $views/sylvanite_sb.gds
}
