# LIBRARIES
suppress_message STA 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib*]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# DESIGN AND CONSTRAINTS
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set buffered 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    set buffered 1
    break
  }
}
if {$buffered} { set clock_tree_built 1 }
read_sdc constraints/sylvanite_sb_func.sdc
if {$buffered} { set_propagated_clock [all_clocks] }

# PARASITICS
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  puts "PARASITICS from $::env(CHECK_SPEF)"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $::env(CHECK_EXTRACTED)
  read_spef $::env(CHECK_EXTRACTED)
  puts "PARASITICS extracted from the routing by OpenRCX, $::env(CHECK_EXTRACTED)"
} else {
  puts "PARASITICS none, the placed netlist without wire loads"
}

# NAMES
# The simulated netlist calls each instance i and its id.
foreach inst [$block getInsts] { $inst rename "i[$inst getId]" }

# WINDOWS
foreach {name saif} $::env(CHECK_SAIFS) {
  puts "WINDOW $name"
  read_saif -scope $::env(CHECK_SCOPE) $saif
  report_power -digits 6
}
