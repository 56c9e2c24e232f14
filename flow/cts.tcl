source flow/settings.tcl
source flow/corners.tcl
read_db $::env(FLOW_DIR)/8_detail_place.odb
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# MACRO CLOCK GATES OFF THE CLOCK
# The tree builder would give the macros a tree of their own, clocked well apart from
# the registers, and the 50 ps macro hold would then cost buffers on every macro input.
# Their gates leave the clock here and are hung on register-tree leaves once it is built.
set macro_gates {}
foreach name {u_banks/gen_bank[*].u_bank/u_sram/u_gate/u_icg
    u_tags/gen_way[*].u_sram/u_read_gate/u_icg u_tags/gen_way[*].u_sram/u_write_gate/u_icg} {
  foreach cell [get_cells $name] {
    lappend macro_gates [sta::sta_to_db_inst $cell]
  }
}
if {[llength $macro_gates] != 16} { error "found [llength $macro_gates] macro clock gates, expected 16" }
foreach gate $macro_gates {
  set term [$gate findITerm CLK]
  if {[$term getNet] ne $clock_net} { error "[$gate getName] is not clocked from clk" }
  $term disconnect
}

# CLOCK TREE
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -repair_clock_nets
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# LEAVES
# A leaf is a tree buffer that drives scan flops and is reached from clk through tree
# buffers only, so a gate hung on it follows no other register group's enable.
set clock_net [[$block findBTerm clk] getNet]
proc ungated { net } {
  global clock_net
  while {$net ne $clock_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}
set leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_buffer} continue
  set net [[$inst findITerm Y] getNet]
  set registers 0
  foreach term [$net getITerms] {
    if {[string match SDF* [[[$term getInst] getMaster] getName]]} { incr registers }
  }
  if {$registers > 0 && [ungated [[$inst findITerm A] getNet]]} {
    lappend leaves $inst
  }
}
puts "register-tree leaves on ungated branches: [llength $leaves]"

proc distance { inst other } {
  lassign [$inst getLocation] x0 y0
  lassign [$other getLocation] x1 y1
  return [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $::dbu}]
}

proc leaf_arrival { leaf } {
  return [clock_arrival [get_pins [$leaf getName]/Y] fast min]
}

# The latest FF clock arrival that a macro may have: that of the earliest register
# feeding its inputs.
proc feeding_arrival { macro } {
  set inputs {}
  foreach pin [get_pins -of_objects $macro -filter "direction==input"] {
    if {[lindex [split [get_full_name $pin] /] end] ni {clk rclk wclk}} { lappend inputs $pin }
  }
  set earliest ""
  foreach start [all_fanin -to $inputs -flat -startpoints_only] {
    if {![string match */CLK [get_full_name $start]]} continue
    set arrival [clock_arrival $start fast min]
    if {$arrival ne "" && ($earliest eq "" || $arrival < $earliest)} { set earliest $arrival }
  }
  if {$earliest eq ""} { error "no register feeds [get_full_name $macro]" }
  return $earliest
}

# HANGING THE GATES
# Each gate first goes on its nearest leaf, to measure the delay from leaf to macro pin
# at FF. It then moves to the leaf, of the 40 nearest, that is latest while the macro is
# still clocked no later than the earliest register feeding it, or else to the earliest.
set rows {}
foreach gate $macro_gates {
  set name [string map {\\ {}} [$gate getName]]
  set macro_pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/GCLK]] -filter "direction==input"]
  set macro [get_cells -of_objects $macro_pin]
  set nearest [lsort -real -index 1 [lmap leaf $leaves { list $leaf [distance $gate $leaf] }]]
  set nearest [lmap candidate [lrange $nearest 0 39] { lindex $candidate 0 }]

  set term [$gate findITerm CLK]
  $term connect [[[lindex $nearest 0] findITerm Y] getNet]
  sta::worst_slack -max
  set gate_delay [expr {[clock_arrival $macro_pin fast min] - [leaf_arrival [lindex $nearest 0]]}]
  set target [feeding_arrival $macro]

  set best ""
  set earliest ""
  foreach leaf $nearest {
    set arrival [expr {[leaf_arrival $leaf] + $gate_delay}]
    if {$earliest eq "" || $arrival < $earliest_arrival} {
      set earliest $leaf
      set earliest_arrival $arrival
    }
    if {$arrival <= $target && ($best eq "" || $arrival > $best_arrival)} {
      set best $leaf
      set best_arrival $arrival
    }
  }
  if {$best eq ""} { set best $earliest }
  $term disconnect
  $term connect [[$best findITerm Y] getNet]
  lappend rows [list $gate $macro_pin $best $target]
}

# MACRO CLOCK ARRIVALS
sta::worst_slack -max
set lines [list [format "%-52s %8s %9s %9s %9s %9s" "macro clock pin" leaf_um feed_ff macro_ff \
  margin_ff macro_ss]]
foreach row $rows {
  lassign $row gate macro_pin leaf target
  set fast [clock_arrival $macro_pin fast min]
  lappend lines [format "%-52s %8.1f %9.1f %9.1f %9.1f %9.1f" [get_full_name $macro_pin] \
    [distance $gate $leaf] $target $fast [expr {$target - $fast}] [clock_arrival $macro_pin slow min]]
}

# TIMING WITH THE TREE
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew -setup > $::env(FLOW_DIR)/reports/9_cts_skew.rpt
report_clock_skew -hold >> $::env(FLOW_DIR)/reports/9_cts_skew.rpt
report_clock_latency >> $::env(FLOW_DIR)/reports/9_cts_skew.rpt
write_summary 9_cts [concat $lines [insertion_summary]]

write_db $::env(FLOW_DIR)/9_cts.odb
