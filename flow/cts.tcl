source flow/settings.tcl
source flow/corners.tcl
read_db $::env(FLOW_DIR)/8_detail_place.odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# The tree is built from clk alone. With axil_clk declared on its gate's output, the
# latency balancer finds no path to the register block (CTS-0179) and delays that whole
# branch by some 280 ps. The SDC is read once the tree stands.
create_clock -name clk -period 1111 [get_ports clk]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# MACRO CLOCK GATES OFF THE CLOCK
# The tree builder would give the macros a tree of their own, clocked well apart from
# the registers, and the 50 ps macro hold would then cost buffers on every macro input.
# Their gates leave the clock here and are hung on the register tree once it is built.
set macro_gates {}
foreach name {u_banks/gen_bank[*].u_bank/u_sram/u_gate/u_icg
    u_tags/gen_way[*].u_sram/u_read_gate/u_icg u_tags/gen_way[*].u_sram/u_write_gate/u_icg} {
  foreach cell [get_cells $name] {
    lappend macro_gates [sta::sta_to_db_inst $cell]
  }
}
if {[llength $macro_gates] != 16} { error "found [llength $macro_gates] macro clock gates, expected 16" }

# An ICGx1 takes 80 ps at FF to drive the 25 fF clock pin of a macro, with a 160 ps edge,
# and an ICGx4 still gives an 85 ps edge at SS. The largest gate keeps the macro clock
# edge within the clock slew limit.
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
foreach gate $macro_gates {
  set term [$gate findITerm CLK]
  if {[$term getNet] ne $clock_net} { error "[$gate getName] is not clocked from clk" }
  $term disconnect
  $gate swapMaster $gate_master
}

# CLOCK TREE
# The builder puts the 400 register clock gates on a tree of their own. Its stock
# clusters of 4 gates up to 84 um across gave 50 ps of skew at FF between neighbouring
# flops, and most of that reached the scan chains as hold misses. Clusters of up to 10
# gates within 20 um, and SLVT buffers, cut the hold that repair must add by a third.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -macro_clustering_size 10 -macro_clustering_max_diameter 20 \
  -repair_clock_nets

# CLOCK PORT
# The root buffer stands at the middle of the flops, and the port's own driver gave a
# 214 ps edge over the wire from the west edge. A tree buffer beside the port drives it.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
insert_buffer -buffer_cell $clock_buffer -net clk -buffer_name clkbuf_port \
  -location [list [ord::dbu_to_microns [expr {[$core xMin] + 2 * $dbu}]] \
    [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]]
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BALANCING THE CORE DOMAIN
# The latency balancer reckons about 20 ps for each delay buffer it inserts, and each
# takes 25 to 35 ps at SS. Gated branches that were 60 ps short got three or four, and
# the core-domain flops spread over 97 ps at SS. The spread is corrected here in rounds,
# from the SS arrivals. The free branch, which alone spreads over 30 ps, stays as built,
# and the gated branches are fitted to it. Delay buffers above late gates come out, and a
# late gate on a delay buffer moves to its input, as long as no flop below ends up
# earlier than the earliest. Once nothing more can move, early gates get a tree buffer.
set skew_window 45.0   ;# ps at SS
set skew_margin 5.0    ;# ps, for the load that a move shifts
set buffer_delay 30.0  ;# ps at SS, a tree buffer driving a few gates
set axil_gate [sta::sta_to_db_inst [get_cells u_clock_reset/u_axil_gate/u_icg]]
set core_flops {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { lappend core_flops $pin }
}

# Drivers from a clock net up to the port, nearest first.
proc clock_path { net } {
  if {[info exists ::clock_paths($net)]} { return $::clock_paths($net) }
  set path {}
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set path [concat [list $inst] [clock_path [[$inst findITerm $input] getNet]]]
  }
  set ::clock_paths($net) $path
  return $path
}

proc pin_name { inst pin } {
  return [string map {\\ {}} [$inst getName]]/$pin
}

# Earliest and latest core-domain flop below each gate and delay buffer, and the delay of
# each delay buffer, all read before the round's edits.
proc measure_core_domain {} {
  array unset ::clock_paths
  estimate_parasitics -placement
  sta::worst_slack -max
  set ::low {}
  set ::high {}
  set ::above {}
  set ::free {}
  set ::earliest ""
  set ::latest ""
  foreach pin $::core_flops {
    set path [clock_path [[sta::sta_to_db_pin $pin] getNet]]
    if {$::axil_gate in $path} continue
    set arrival [clock_arrival $pin slow max]
    if {$::earliest eq "" || $arrival < $::earliest} { set ::earliest $arrival }
    if {$::latest eq "" || $arrival > $::latest} { set ::latest $arrival }
    set gate ""
    foreach inst $path {
      if {$gate eq "" && [string match ICG* [[$inst getMaster] getName]]} {
        set gate $inst
      } elseif {![string match delaybuf_* [$inst getName]]} {
        continue
      }
      if {![dict exists $::low $inst]} {
        dict set ::low $inst $arrival
        dict set ::high $inst $arrival
        dict set ::above $inst [lrange $path [expr {[lsearch -exact $path $inst] + 1}] end]
      }
      if {$arrival < [dict get $::low $inst]} { dict set ::low $inst $arrival }
      if {$arrival > [dict get $::high $inst]} { dict set ::high $inst $arrival }
    }
    if {$gate eq ""} {
      foreach inst $path { dict set ::free $inst 1 }
    }
  }
  set ::delay {}
  foreach inst [dict keys $::low] {
    if {[string match delaybuf_* [$inst getName]]} {
      dict set ::delay $inst [expr {[clock_arrival [get_pins [pin_name $inst Y]] slow max] \
        - [clock_arrival [get_pins [pin_name $inst A]] slow max]}]
    }
  }
}

proc remove_clock_buffer { inst } {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach term [$output getITerms] {
    if {[$term getInst] eq $inst} continue
    $term disconnect
    $term connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

set balance_buffers 0
for {set round 1} {$round <= 12} {incr round} {
  measure_core_domain
  puts [format "balancing round %d: core-domain flops %.1f to %.1f ps at SS, spread %.1f ps" \
    $round $earliest $latest [expr {$latest - $earliest}]]
  set floor [expr {$earliest + $skew_margin}]
  set held {}
  set edits 0

  # Delay buffers above late gates, latest first, one to a branch in each round.
  foreach {inst top} [lsort -real -decreasing -stride 2 -index 1 $high] {
    if {$top <= $earliest + $skew_window} break
    if {![string match delaybuf_* [$inst getName]]} continue
    if {[dict exists $held $inst] || [dict exists $free $inst]} continue
    if {[dict get $low $inst] - [dict get $delay $inst] < $floor} continue
    foreach other [dict keys $above] {
      if {$inst in [dict get $above $other]} { dict set held $other 1 }
    }
    foreach other [dict get $above $inst] { dict set held $other 1 }
    remove_clock_buffer $inst
    incr edits
  }

  # Late gates off their delay buffer.
  foreach {gate top} [lsort -real -decreasing -stride 2 -index 1 $high] {
    if {$top <= $earliest + $skew_window} break
    if {[dict exists $held $gate] || ![string match ICG* [[$gate getMaster] getName]]} continue
    set term [$gate findITerm CLK]
    set net [$term getNet]
    set parent [[$net getFirstOutput] getInst]
    if {![dict exists $delay $parent] || [dict exists $held $parent]} continue
    if {[dict get $low $gate] - [dict get $delay $parent] < $floor} continue
    $term disconnect
    $term connect [[$parent findITerm A] getNet]
    dict set held $parent 1
    if {[llength [$net getITerms]] == 1} { remove_clock_buffer $parent }
    incr edits
  }
  if {$edits} continue

  # Early gates, one buffer for those on the same net.
  set early {}
  foreach {gate bottom} $low {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    if {$bottom >= $latest - $skew_window} continue
    if {[dict get $high $gate] + $buffer_delay > $latest - $skew_margin} continue
    dict lappend early [[[$gate findITerm CLK] getNet] getName] [get_pins [pin_name $gate CLK]]
  }
  if {![dict size $early]} break
  dict for {name pins} $early {
    set x 0
    set y 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    insert_buffer -buffer_cell $clock_buffer -net [get_nets $name] -load_pins $pins \
      -location [list [ord::dbu_to_microns [expr {$x / [llength $pins]}]] \
        [ord::dbu_to_microns [expr {$y / [llength $pins]}]]] \
      -buffer_name clkbuf_balance_$balance_buffers
    incr balance_buffers
  }
}
detailed_placement
estimate_parasitics -placement

# REGISTER TREE
# Tree buffers reached from clk through tree buffers only, so that a gate hung on one
# follows no other register group's enable. A leaf drives scan flops.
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
set tree {}
set leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_buffer} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || ![ungated [[$inst findITerm A] getNet]]} continue
  lappend tree $inst
  foreach term [$net getITerms] {
    if {[string match SDF* [[[$term getInst] getMaster] getName]]} {
      dict set leaves $inst 1
      break
    }
  }
}
puts "ungated tree buffers: [llength $tree], of them leaves: [dict size $leaves]"

proc distance { inst other } {
  lassign [$inst getLocation] x0 y0
  lassign [$other getLocation] x1 y1
  return [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $::dbu}]
}

proc buffer_arrival { buffer } {
  return [clock_arrival [get_pins [$buffer getName]/Y] fast min]
}

# The latest FF clock arrival that a macro may have: that of the earliest register
# feeding its inputs.
proc feeding_arrival { macro } {
  set inputs {}
  foreach pin [get_pins -of_objects $macro -filter "direction==input"] {
    if {[lindex [split [get_full_name $pin] /] end] ni {clk rclk wclk}} { lappend inputs $pin }
  }
  set earliest ""
  foreach start [get_fanin -to $inputs -flat -startpoints_only] {
    if {![string match */CLK [get_full_name $start]]} continue
    set arrival [clock_arrival $start fast min]
    if {$arrival ne "" && ($earliest eq "" || $arrival < $earliest)} { set earliest $arrival }
  }
  if {$earliest eq ""} { error "no register feeds [get_full_name $macro]" }
  return $earliest
}

# HANGING THE GATES
# Each gate first goes on its nearest leaf, to measure the delay from there to the macro
# pin at FF. The gate then moves to the buffer, of the 40 nearest in the ungated tree,
# that is latest while the macro is still clocked no later than the earliest register
# feeding it. A leaf is too late wherever the gate's own delay exceeds the spread of
# the leaves, so such a gate goes a level or two up. Failing all, it takes the earliest.
set rows {}
foreach gate $macro_gates {
  set name [string map {\\ {}} [$gate getName]]
  set macro_pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/GCLK]] -filter "direction==input"]
  set macro [get_cells -of_objects $macro_pin]
  set nearest [lsort -real -index 1 [lmap buffer $tree { list $buffer [distance $gate $buffer] }]]
  set nearest [lmap candidate [lrange $nearest 0 39] { lindex $candidate 0 }]
  set first ""
  foreach buffer $nearest {
    if {[dict exists $leaves $buffer]} { set first $buffer; break }
  }

  set term [$gate findITerm CLK]
  $term connect [[$first findITerm Y] getNet]
  sta::worst_slack -max
  set gate_delay [expr {[clock_arrival $macro_pin fast min] - [buffer_arrival $first]}]
  set target [feeding_arrival $macro]

  set best ""
  set earliest ""
  foreach buffer $nearest {
    set arrival [expr {[buffer_arrival $buffer] + $gate_delay}]
    if {$earliest eq "" || $arrival < $earliest_arrival} {
      set earliest $buffer
      set earliest_arrival $arrival
    }
    if {$arrival <= $target && ($best eq "" || $arrival > $best_arrival)} {
      set best $buffer
      set best_arrival $arrival
    }
  }
  if {$best eq ""} { set best $earliest }
  $term disconnect
  $term connect [[$best findITerm Y] getNet]
  lappend rows [list $gate $macro_pin $best $target]
}

# MACRO CLOCK ARRIVALS
# A leaf drives no further tree buffer.
proc is_leaf { buffer } {
  foreach term [[[$buffer findITerm Y] getNet] getITerms] {
    if {[[[$term getInst] getMaster] getName] eq $::clock_buffer && [$term isInputSignal]} { return 0 }
  }
  return 1
}
sta::worst_slack -max
set lines [list [format "%-46s %-22s %6s %8s %8s %8s %8s" "macro clock pin" "hung on" um \
  feed_ff macro_ff margin macro_ss]]
foreach row $rows {
  lassign $row gate macro_pin buffer target
  set fast [clock_arrival $macro_pin fast min]
  lappend lines [format "%-46s %-22s %6.1f %8.1f %8.1f %8.1f %8.1f" [get_full_name $macro_pin] \
    "[$buffer getName][expr {[is_leaf $buffer] ? {} : { (trunk)}}]" \
    [distance $gate $buffer] $target $fast [expr {$target - $fast}] [clock_arrival $macro_pin slow min]]
}

# TIMING WITH THE TREE
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
write_summary 9_cts [concat $lines [insertion_summary]]

write_db $::env(FLOW_DIR)/9_cts.odb
