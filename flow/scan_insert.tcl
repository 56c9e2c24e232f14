source flow/settings.tcl
source flow/load.tcl
load_stage $::env(FLOW_DIR)/5_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# Every flop becomes its scan twin of the same drive and threshold, under its own name.
# SDFH keeps the QN function of DFFHQN, so the logic is unchanged and the chains invert.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9])(_ASAP7_75t_[A-Z]+)$} $master -> drive flavor]} {
    set sequential [expr {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]}]
    if {$sequential && ![string match ICG* $master] && ![string match SDF* $master]} {
      error "[$inst getName] is a $master, which has no scan twin"
    }
    continue
  }
  set scan_master [$db findMaster SDFH$drive$flavor]
  if {$scan_master eq "NULL"} { error "no scan twin for $master" }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped"

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of its clock gates low. Every gate opens on scan_en,
# except the axil_clk gate, whose test enable is test_mode in the RTL.
set axil_gate [sta::sta_to_db_inst [get_cells u_clock_reset/u_axil_gate/u_icg]]
set test_mode [[$block findBTerm test_mode] getNet]
if {[[$axil_gate findITerm SE] getNet] ne $test_mode} { error "axil_clk gate test enable is not on test_mode" }
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || $inst eq $axil_gate} continue
  set enable [$inst findITerm SE]
  if {[$enable getNet] ne $scan_enable} {
    $enable disconnect
    $enable connect $scan_enable
    incr gates
  }
}
puts "clock gate test enables moved to scan_en: $gates"

# GATES THAT PINS OPEN
# The snoop and L2 gates open on snp_valid, l2_fill_valid and l2_credit within their input
# budgets, too late for a gate high in the tree. The gates below those two take the clock
# ahead of their parent, with the two enables ANDed, and both open on scan_en, which makes
# the pair one gate in shift too. Every other gate stays nested below its unit gate, so
# that in idle the free tree reaches only the unit gates.
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set flattened_parents {u_tags/u_snoop_gate/u_icg u_l2/u_gate/u_icg}
foreach name $flattened_parents {
  if {![llength [get_cells $name]]} { error "no clock gate $name" }
}
set flattened 0
set moved 1
while {$moved} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    set driver [[$clock getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set parent [$driver getInst]
    if {![string match ICG* [[$parent getMaster] getName]]} continue
    if {[string map {\\ {}} [$parent getName]] ni $flattened_parents} continue
    if {[[$parent findITerm SE] getNet] ne [[$inst findITerm SE] getNet]} {
      error "[$inst getName] and its parent gate open on different test enables"
    }
    set name enable_and_$flattened
    set gate [odb::dbInst_create $block $and_master $name]
    set net [odb::dbNet_create $block ${name}_y]
    set enable [$inst findITerm ENA]
    [$gate findITerm A] connect [[$parent findITerm ENA] getNet]
    [$gate findITerm B] connect [$enable getNet]
    [$gate findITerm Y] connect $net
    $enable disconnect
    $enable connect $net
    $clock disconnect
    $clock connect [[$parent findITerm CLK] getNet]
    incr flattened
    set moved 1
  }
}

# Gates left driving nothing go.
set removed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || $inst eq $axil_gate} continue
  set output [[$inst findITerm GCLK] getNet]
  if {$output ne "NULL" && [llength [$output getITerms]] > 1} continue
  odb::dbInst_destroy $inst
  if {$output ne "NULL"} { odb::dbNet_destroy $output }
  incr removed
}
puts "clock gates moved ahead of their parent: $flattened, left without a load and removed: $removed"

# SCAN OUTPUTS
# The RTL ties scan_out low. Each output gets a net of its own until stitching.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm scan_out\[$chain\]]
  if {$port eq "NULL"} { error "scan_out\[$chain\] not found" }
  $port disconnect
  $port connect [odb::dbNet_create $block scan_out_$chain]
}

# TIE CELLS
# Ties left without a load go, and the rest get one cell per load.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { set net [$term getNet] }
  }
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
}
repair_tie_fanout -separation 5 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 5 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

write_db $::env(FLOW_DIR)/6_scan.odb
