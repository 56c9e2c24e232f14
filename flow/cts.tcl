source flow/settings.tcl
source flow/corners.tcl
read_db $::env(FLOW_DIR)/8_detail_place.odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $cell_padding -right $cell_padding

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

# SPLIT GATES
# A gate that drives only flops, more than leaf_flops of them or spread wider than
# leaf_span, is split: each square of half the span gets a gate of its own, in chunks of
# up to leaf_flops flops, beside them and on the same clock, enable and test enable. An
# ICGx5 drives 24 flops within an 80 ps edge at SS. The gates of the ports' slot select
# registers drove 41 flops over 146 um, through three levels of buffers that their
# enables could not spare.
set leaf_flops 24
set leaf_span  40.0  ;# um, width plus height of the flops' box
proc flop_span { terms } {
  set xs {}
  set ys {}
  foreach term $terms {
    lassign [[$term getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}]
}
set axil_gate [sta::sta_to_db_inst [get_cells u_clock_reset/u_axil_gate/u_icg]]
set split_gates 0
set new_gates 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || $gate in $macro_gates || $gate eq $axil_gate} continue
  set output [[$gate findITerm GCLK] getNet]
  set flops {}
  foreach term [$output getITerms] {
    if {![$term isInputSignal]} continue
    if {![string match SDF* [[[$term getInst] getMaster] getName]]} { set flops {}; break }
    lappend flops $term
  }
  if {![llength $flops] || ([llength $flops] <= $leaf_flops && [flop_span $flops] <= $leaf_span)} continue
  set squares {}
  foreach term $flops {
    lassign [[$term getInst] getLocation] x y
    set square [list [expr {int($x / $dbu / ($leaf_span / 2))}] [expr {int($y / $dbu / ($leaf_span / 2))}]]
    dict lappend squares $square [list $term $x $y]
  }
  set clusters {}
  dict for {square members} $squares {
    set members [lsort -integer -index 1 $members]
    for {set first 0} {$first < [llength $members]} {incr first $leaf_flops} {
      lappend clusters [lrange $members $first [expr {$first + $leaf_flops - 1}]]
    }
  }
  set clusters [lsort -decreasing -command {apply {{a b} { expr {[llength $a] - [llength $b]} }}} $clusters]
  set clock [[$gate findITerm CLK] getNet]
  set enable [[$gate findITerm ENA] getNet]
  set test [[$gate findITerm SE] getNet]
  set index 0
  foreach cluster $clusters {
    set sum_x 0
    set sum_y 0
    foreach member $cluster {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    if {$index == 0} {
      set target $gate
    } else {
      set name [$gate getName]_split$index
      set target [odb::dbInst_create $block [$gate getMaster] $name]
      set net [odb::dbNet_create $block ${name}_clk]
      $net setSigType CLOCK
      [$target findITerm GCLK] connect $net
      [$target findITerm CLK] connect $clock
      [$target findITerm ENA] connect $enable
      [$target findITerm SE] connect $test
      foreach member $cluster {
        set term [lindex $member 0]
        $term disconnect
        $term connect $net
      }
      incr new_gates
    }
    $target setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
    $target setPlacementStatus PLACED
    incr index
  }
  incr split_gates
}
global_connect
detailed_placement
puts "gates split by place: $split_gates, new gates: $new_gates"

# CLOCK TREE
# The builder puts the 400 register clock gates on a tree of their own. Its stock
# clusters of 4 gates up to 84 um across gave 50 ps of skew at FF between neighbouring
# flops, and most of that reached the scan chains as hold misses. Clusters of up to 10
# gates within 20 um cut the hold that repair must add by a third. The tree is built
# from LVT buffers (clock_buffer in flow/settings.tcl); those below a clock gate are
# then swapped to RVT (GATED SUBTREES IN RVT).
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -macro_clustering_size 10 -macro_clustering_max_diameter 20 \
  -repair_clock_nets -no_insertion_delay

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

# LEAF GATES DRIVE THEIR FLOPS
# The builder gives every gate a subtree, two or three buffers and its dummy loads even
# for a gate of eight flops, and 90 to 130 ps at SS between the gate's clock pin and its
# flops. That time comes off the enable path, which reaches some gates in the ports from
# another port through the bank arbiters and missed by 71 ps there with the nested tree.
# A gate that drives only flops, at most leaf_flops of them within leaf_span, as every
# split gate does, drives them directly; the sizing below then gives it the edge.
proc gate_subtree { gate } {
  set cells {}
  set flops {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set output [$inst findITerm Y]
      if {[string match BUF* $master]} {
        lappend cells $inst
        lappend nets [$output getNet]
      } elseif {[string match INV* $master] && ([$output getNet] eq "NULL"
          || [llength [[$output getNet] getITerms]] == 1)} {
        lappend cells $inst
      } elseif {[string match SDF* $master] && [[$term getMTerm] getName] eq "CLK"} {
        lappend flops $term
      } else {
        return {}
      }
    }
  }
  return [list $cells $flops]
}
set leaf_gates 0
set leaf_cells 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || $inst in $macro_gates} continue
  lassign [gate_subtree $inst] cells flops
  if {![llength $cells] || [llength $flops] > $leaf_flops || [flop_span $flops] > $leaf_span} continue
  set output [[$inst findITerm GCLK] getNet]
  foreach term $flops {
    $term disconnect
    $term connect $output
  }
  foreach cell $cells {
    set net [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
  incr leaf_gates
  incr leaf_cells [llength $cells]
}
puts "leaf gates that drive their flops: $leaf_gates, tree buffers and dummy loads removed: $leaf_cells"
estimate_parasitics -placement

# CLOCK EDGES
# An ICGx1 gives a 167 ps edge at SS into 11.5 fF, and a gate that drives its few flops
# directly gave the worst clock pins at TT. A gate whose edge at SS is over 80 ps, about
# 55 ps at TT, moves up a size until it is not. A gate that drives its flops stops at
# ICGx5: the DC sizes have a clock pin of 5.6 fF against 2.1 fF, which slowed the delay
# cells that balance them past their table, and such gates came out up to 60 ps early or
# late of the others.
set gate_edge 80.0   ;# ps at SS
set gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC}
set leaf_gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
set resized 0
for {set step 1} {$step < [llength $gate_sizes]} {incr step} {
  estimate_parasitics -placement
  set slow_gates {}
  foreach inst [$block getInsts] {
    if {![regexp {^(ICGx[0-9A-Za-z]+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
    if {$inst in $macro_gates} continue
    if {[get_property [get_pins [string map {\\ {}} [$inst getName]]/GCLK] slew_max] > $gate_edge} {
      lappend slow_gates [list $inst $size $vt]
    }
  }
  if {![llength $slow_gates]} break
  foreach gate $slow_gates {
    lassign $gate inst size vt
    lassign [gate_subtree $inst] cells flops
    set sizes [expr {[llength $flops] && ![llength $cells] ? $leaf_gate_sizes : $gate_sizes}]
    set index [lsearch -exact $sizes $size]
    if {$index < 0 || $index == [llength $sizes] - 1} continue
    $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]_ASAP7_75t_$vt]
    incr resized
  }
}
puts "clock gates resized for their edge: $resized"

# GATED SUBTREES IN RVT
# A buffer below a clock gate switches only while the gate is open but leaks all the
# time, and the 4,500 of them took 0.33 mW of an idle figure of 2.7 mW at SS in LVT. In RVT
# they leak a seventh as much, and the balancing below takes up their extra delay.
set rvt_buffer [[ord::get_db] findMaster [string map {_L _R} $clock_buffer]]
set gated_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_buffer} continue
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
  $inst swapMaster $rvt_buffer
  incr gated_buffers
}
puts "tree buffers below a gate, now RVT: $gated_buffers"
estimate_parasitics -placement

# REGISTER TREE
# Tree buffers reached from clk through tree buffers only, so that a gate hung on one
# follows no other register group's enable. A leaf drives scan flops, register clock
# gates or their delay cells, since with every register group gated few buffers drive
# flops.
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
proc distance { inst other } {
  lassign [$inst getLocation] x0 y0
  lassign [$other getLocation] x1 y1
  return [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $::dbu}]
}

set tree {}
set leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_buffer} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || ![ungated [[$inst findITerm A] getNet]]} continue
  lappend tree $inst
  foreach term [$net getITerms] {
    if {[regexp {^(SDF|ICG|HB)} [[[$term getInst] getMaster] getName]] && [$term isInputSignal]} {
      dict set leaves $inst 1
      break
    }
  }
}
puts "ungated tree buffers: [llength $tree], of them leaves: [dict size $leaves]"

# BALANCING THE CORE DOMAIN
# Every flop sits behind one clock gate or on the free clock, and the flops below one gate
# arrive within a few ps of each other. The groups spread, since the gates' subtrees
# differ in depth and length. Each group early of the latest by more than the window gets
# delay cells at its input, from the SS arrivals: the gate's clock pin, or for flops that
# a tree buffer drives directly, a new driver for those flops.
set skew_window 20.0   ;# ps at SS
set pad_cells {HB4xp67_ASAP7_75t_L 58 HB3xp67_ASAP7_75t_L 46 HB2xp67_ASAP7_75t_L 35 HB1xp67_ASAP7_75t_L 25}
set driver_delay 30.0  ;# ps at SS, a new driver for up to a few dozen flops
set pad_back     30.0  ;# ps at SS past the target before a group gives a cell back
set core_flops {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { lappend core_flops $pin }
}

proc pin_name { inst pin } {
  return [string map {\\ {}} [$inst getName]]/$pin
}

# The gate above a flop, or the cell that drives its clock pin if no gate is. A pad at a
# unit gate's clock pin would move the gates below it as well, so flops that a unit gate
# drives without a gate of their own count as driven by a tree buffer.
proc clock_group { term } {
  set net [$term getNet]
  set first [[$net getFirstOutput] getInst]
  set inst $first
  while {1} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set parent [expr {$inst eq $::axil_gate || [dict exists $::unit_gates $inst]}]
      return [expr {$parent ? [list driver $first] : [list gate $inst]}]
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} { return [list driver $first] }
    set inst [$driver getInst]
  }
}

# The highest gate above a flop, or none.
proc unit_gate { term } {
  set unit ""
  set inst [[[$term getNet] getFirstOutput] getInst]
  while {1} {
    if {[dict exists $::unit_gates $inst]} { set unit $inst }
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set driver [[[$inst findITerm $input] getNet] getFirstOutput]
    if {$driver eq "NULL"} { return $unit }
    set inst [$driver getInst]
  }
}

# Mean SS arrival and clock pins of each group.
proc measure_groups {} {
  estimate_parasitics -placement
  sta::worst_slack -max
  set groups {}
  foreach pin $::core_flops {
    set term [sta::sta_to_db_pin $pin]
    set group [clock_group $term]
    set arrival [clock_arrival $pin slow max]
    dict lappend groups $group [list $pin $arrival]
  }
  set ::group_arrival {}
  set ::group_pins {}
  set ::latest 0.0
  set ::earliest 1e9
  dict for {group flops} $groups {
    set times [lmap flop $flops { lindex $flop 1 }]
    dict set ::group_arrival $group [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set ::group_pins $group [lmap flop $flops { lindex $flop 0 }]
    set ::latest [expr {max($::latest, [tcl::mathfunc::max {*}$times])}]
    set ::earliest [expr {min($::earliest, [tcl::mathfunc::min {*}$times])}]
  }
}

proc pad_chain { delay } {
  set chain {}
  while {$delay > 12.0} {
    set pick [lindex $::pad_cells end-1]
    set pick_delay [lindex $::pad_cells end]
    foreach {cell cell_delay} $::pad_cells {
      if {$cell_delay <= $delay + 12.0} { set pick $cell; set pick_delay $cell_delay; break }
    }
    lappend chain $pick
    set delay [expr {$delay - $pick_delay}]
  }
  return $chain
}

set pads 0
# A delay cell on the net of pins, at the place of inst or at a place {x y} in dbu.
proc insert_pad { cell pins inst } {
  lassign [expr {[llength $inst] == 2 ? $inst : [$inst getLocation]}] x y
  set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
  insert_buffer -buffer_cell $cell -net [get_nets [string map {\\ {}} [$net getName]]] -load_pins $pins \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clkpad_$::pads
  incr ::pads
  return [[[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput] getInst]
}

# Delay cells driving a new driver see its larger input, which slows them.
set loaded_pad_cells {HB4xp67_ASAP7_75t_L 80 HB3xp67_ASAP7_75t_L 66 HB2xp67_ASAP7_75t_L 53 HB1xp67_ASAP7_75t_L 42}
set gate_pad_cells $pad_cells

proc remove_pad { inst } {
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

# UNIT GATES
# Gates that drive further gates, found through tree buffers.
proc drives_gates { inst } {
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set master [[[$term getInst] getMaster] getName]
      if {[string match ICG* $master]} { return 1 }
      if {[regexp {^(BUF|HB)} $master]} { lappend nets [[[$term getInst] findITerm Y] getNet] }
    }
  }
  return 0
}
set unit_gates {}
foreach inst [$block getInsts] {
  if {$inst eq $axil_gate || $inst in $macro_gates || ![string match ICG* [[$inst getMaster] getName]]} continue
  if {[drives_gates $inst]} { dict set unit_gates $inst 1 }
}
puts "unit gates: [dict size $unit_gates]"

# UNIT GATES UP THE TREE
# A unit gate adds its own delay and a subtree to the flops below it, which then arrive
# up to 250 ps after the others. Each late unit gate gets a branch buffer of its own,
# placed beside the buffer of the ungated tree, among the 40 nearest, that brings its
# latest group closest to the latest group outside the units without passing it. Hung
# directly on a trunk buffer, the gates' wires slowed every flop below that buffer by up
# to 130 ps. The enables of these gates are registered for this.
# Of {buffer arrival} pairs, the latest buffer within the limit, or else the earliest.
proc latest_within { arrivals limit } {
  set best ""
  set earliest ""
  foreach pair $arrivals {
    lassign $pair buffer arrival
    if {$earliest eq "" || $arrival < $earliest_arrival} {
      set earliest $buffer
      set earliest_arrival $arrival
    }
    if {$arrival <= $limit && ($best eq "" || $arrival > $best_arrival)} {
      set best $buffer
      set best_arrival $arrival
    }
  }
  return [expr {$best eq "" ? $earliest : $best}]
}
proc tree_arrival { buffer } {
  return [clock_arrival [get_pins [$buffer getName]/Y] slow max]
}
set branch_delay 35.0  ;# ps at SS, a branch buffer and its wire to the gate
set branches {}
for {set pass 1} {$pass <= 3} {incr pass} {
  measure_groups
  set unit_latest {}
  set others 0.0
  dict for {group arrival} $group_arrival {
    set unit [unit_gate [sta::sta_to_db_pin [lindex [dict get $group_pins $group] 0]]]
    if {$unit eq ""} {
      set others [expr {max($others, $arrival)}]
    } elseif {![dict exists $unit_latest $unit] || $arrival > [dict get $unit_latest $unit]} {
      dict set unit_latest $unit $arrival
    }
  }
  set buffer_arrival {}
  foreach buffer $tree {
    set arrival [tree_arrival $buffer]
    if {$arrival ne ""} { dict set buffer_arrival $buffer $arrival }
  }
  set moves {}
  dict for {unit latest} $unit_latest {
    set late [expr {$latest - $others}]
    if {abs($late) < $skew_window / 2 || ($late < 0 && ![dict exists $branches $unit])} continue
    if {[dict exists $branches $unit]} {
      set term [[dict get $branches $unit] findITerm A]
      set goal [expr {[dict get $buffer_arrival [[[$term getNet] getFirstOutput] getInst]] - $late}]
    } else {
      set term [$unit findITerm CLK]
      set goal [expr {[clock_arrival [get_pins [pin_name $unit CLK]] slow max] - $late - $branch_delay}]
    }
    set nearest [lsort -real -index 1 [lmap buffer [dict keys $buffer_arrival] { list $buffer [distance $unit $buffer] }]]
    set arrivals [lmap candidate [lrange $nearest 0 39] {
      list [lindex $candidate 0] [dict get $buffer_arrival [lindex $candidate 0]]
    }]
    set best [latest_within $arrivals $goal]
    if {[$term getNet] ne [[$best findITerm Y] getNet]} { lappend moves $unit $term $best }
  }
  foreach {unit term best} $moves {
    if {![dict exists $branches $unit]} {
      set name clkunit_[dict size $branches]
      set branch [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] $name]
      lassign [$best getLocation] x y
      $branch setLocation $x $y
      $branch setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${name}_clk]
      $output setSigType CLOCK
      [$branch findITerm Y] connect $output
      $term disconnect
      $term connect $output
      set term [$branch findITerm A]
      dict set branches $unit $branch
    }
    $term disconnect
    $term connect [[$best findITerm Y] getNet]
  }
  puts [format "unit gates, pass %d: others' latest group %.1f ps at SS, %d of %d units moved" \
    $pass $others [expr {[llength $moves] / 3}] [dict size $unit_latest]]
  if {![llength $moves]} break
  detailed_placement
}
global_connect

# FREE GATES ON BRANCHES OF THEIR OWN
# The gates on the free clock that drive flops, the snoop and L2 units' among them, stand
# at leaves of the ungated tree and come some 200 ps before the groups below the unit
# gates. Balanced at their leaves, they took 441 delay cells in 87 chains, which switch in
# idle (run H: 16.96% idle power, 0.59 mW of it in delay cells). They leave their leaves
# here for a branch of their own: a buffer for each 20 um square of them, up to
# free_gates_per_buffer a buffer, and a middle buffer for each 60 um square of those,
# each hung on a tree buffer near it with one chain of delay cells. Tree buffers left
# driving nothing but dummy loads go, with those loads.
set free_gates_per_buffer 16
proc above_gate { inst } {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  while {$driver ne "NULL"} {
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} { return 1 }
    set input [$cell findITerm A]
    if {$input eq "NULL"} { return 0 }
    set driver [[$input getNet] getFirstOutput]
  }
  return 0
}
set free_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || $inst in $macro_gates || $inst eq $axil_gate
      || [dict exists $unit_gates $inst] || [above_gate $inst]} continue
  lappend free_gates $inst
}
set squares {}
set square [expr {20.0 * $dbu}]
foreach gate $free_gates {
  lassign [$gate getLocation] x y
  dict lappend squares [list [expr {int($x / $square)}] [expr {int($y / $square)}]] $gate
}
proc middle { insts } {
  set xs [lmap inst $insts { lindex [$inst getLocation] 0 }]
  set ys [lmap inst $insts { lindex [$inst getLocation] 1 }]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
proc new_buffer { name location } {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::clock_buffer] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create [ord::get_db_block] ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}
set free_buffers {}
set old_drivers {}
dict for {key gates} $squares {
  for {set first 0} {$first < [llength $gates]} {incr first $free_gates_per_buffer} {
    set chunk [lrange $gates $first [expr {$first + $free_gates_per_buffer - 1}]]
    set buffer [new_buffer clkfree_[llength $free_buffers] [middle $chunk]]
    lappend free_buffers $buffer
    foreach gate $chunk {
      set term [$gate findITerm CLK]
      dict set old_drivers [[[$term getNet] getFirstOutput] getInst] 1
      $term disconnect
      $term connect [[$buffer findITerm Y] getNet]
    }
  }
}
set middles {}
foreach buffer $free_buffers {
  lassign [$buffer getLocation] x y
  dict lappend middles [list [expr {int($x / (3 * $square))}] [expr {int($y / (3 * $square))}]] $buffer
}
set free_middles {}
dict for {key buffers} $middles {
  set middle_buffer [new_buffer clkfree_mid_[llength $free_middles] [middle $buffers]]
  foreach buffer $buffers { [$buffer findITerm A] connect [[$middle_buffer findITerm Y] getNet] }
  lappend free_middles $middle_buffer
}
# Tree buffers that now drive only dummy loads, and then their drivers in turn.
proc dummy_load { term } {
  set inst [$term getInst]
  set output [$inst findITerm Y]
  return [expr {[string match *INV* [[$inst getMaster] getName]] && $output ne "NULL"
    && ([$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] == 1)}]
}
set removed_cells 0
set check [dict keys $old_drivers]
set gone {}
while {[llength $check]} {
  set inst [lindex $check 0]
  set check [lrange $check 1 end]
  if {[dict exists $gone $inst] || [[$inst getMaster] getName] ne $clock_buffer} continue
  set net [[$inst findITerm Y] getNet]
  set loads [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
  if {[llength [lmap term $loads { expr {[dummy_load $term] ? [continue] : $term} }]]} continue
  foreach term $loads {
    set dummy [$term getInst]
    set dummy_net [[$dummy findITerm Y] getNet]
    odb::dbInst_destroy $dummy
    if {$dummy_net ne "NULL"} { odb::dbNet_destroy $dummy_net }
    incr removed_cells
  }
  set parent [[[$inst findITerm A] getNet] getFirstOutput]
  set tree [lsearch -all -inline -not -exact $tree $inst]
  dict unset leaves $inst
  dict set gone $inst 1
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed_cells
  if {$parent ne "NULL"} { lappend check [$parent getInst] }
}
# Each middle buffer hangs on the tree buffer, among the 40 nearest within free_reach um,
# that brings the latest group below it closest to the target without passing it,
# measured in two passes, and a chain of delay cells at its input brings that group the
# rest of the way. One root for all of them stood 100 fF and up to 170 ps of wire at SS
# from its middle buffers, which spread the flops at FF to 69 ps. The 40 nearest alone
# reached across the die: on run J one leaf buffer fed chains up to 170 um away, and
# their first delay cells saw 260 ps of slew at SS (runs, eco_signoff_j). The nearest
# buffer stays a candidate wherever none is within reach.
set free_reach 40.0
set free_middle_of {}
foreach middle_buffer $free_middles {
  foreach buffer [lmap term [[[$middle_buffer findITerm Y] getNet] getITerms] {
      expr {[$term isInputSignal] ? [$term getInst] : [continue]} }] {
    foreach term [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$term isInputSignal]} { dict set free_middle_of [$term getInst] $middle_buffer }
    }
  }
}
# The latest group below each middle buffer.
proc free_latest {} {
  measure_groups
  set latest_of {}
  dict for {group arrival} $::group_arrival {
    lassign $group kind gate
    if {$kind ne "gate" || ![dict exists $::free_middle_of $gate]} continue
    set middle_buffer [dict get $::free_middle_of $gate]
    if {![dict exists $latest_of $middle_buffer] || $arrival > [dict get $latest_of $middle_buffer]} {
      dict set latest_of $middle_buffer $arrival
    }
  }
  return $latest_of
}
set free_nearest {}
set free_source {}
foreach middle_buffer $free_middles {
  set nearest [lsort -real -index 1 [lmap buffer $tree { list $buffer [distance $middle_buffer $buffer] }]]
  set reach [lmap candidate [lrange $nearest 1 39] {
    expr {[lindex $candidate 1] <= $free_reach ? [lindex $candidate 0] : [continue]} }]
  dict set free_nearest $middle_buffer [concat [list [lindex $nearest 0 0]] $reach]
  dict set free_source $middle_buffer [lindex [dict get $free_nearest $middle_buffer] 0]
  [$middle_buffer findITerm A] connect [[[dict get $free_source $middle_buffer] findITerm Y] getNet]
}
measure_groups
set target [expr {$latest - $skew_window / 2}]
for {set pass 1} {$pass <= 2} {incr pass} {
  set latest_of [free_latest]
  foreach middle_buffer $free_middles {
    set source [dict get $free_source $middle_buffer]
    set delay [expr {[dict get $latest_of $middle_buffer] - [tree_arrival $source]}]
    set arrivals [lmap buffer [dict get $free_nearest $middle_buffer] {
      list $buffer [expr {[tree_arrival $buffer] + $delay}] }]
    set source [latest_within $arrivals $target]
    dict set free_source $middle_buffer $source
    set term [$middle_buffer findITerm A]
    $term disconnect
    $term connect [[$source findITerm Y] getNet]
  }
}
set latest_of [free_latest]
set free_chains 0
set ::pad_cells $loaded_pad_cells
foreach middle_buffer $free_middles {
  foreach cell [pad_chain [expr {0.9 * ($target - [dict get $latest_of $middle_buffer])}]] {
    insert_pad $cell [list [get_pins [pin_name $middle_buffer A]]] $middle_buffer
    incr free_chains
  }
}
set ::pad_cells $gate_pad_cells
detailed_placement
global_connect
set latest_of [free_latest]
set times [dict values $latest_of]
puts [format "free gates on branches of their own: %d gates, %d and %d buffers, %d delay cells; %d tree cells\
  removed; latest groups at %.1f to %.1f ps against a target of %.1f ps at SS" [llength $free_gates] \
  [llength $free_middles] [llength $free_buffers] $free_chains $removed_cells \
  [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $target]

# SHARED DELAY CELLS
# Most gates on one tree net are early by much the same time, and a chain of delay cells
# at each gate's clock pin put 3,426 of them before the gates, 761 on the free clock,
# where they switch in idle as well (run G, 17% idle power against 12% before). In the
# first round the early gates of a net within share_span of the most early one, up to
# share_gates of them, share a driver of their own at their middle and one chain before
# it, for the delay that saves the most cells, and later rounds pad each gate for what is
# left. A chain of delay cells driving the gates themselves, with no span limit, left
# some flops 340 ps late, where the gates of a unit gate's net spread over 100 um. A
# shared chain is never given back.
set share_gates  8
set share_span   20.0  ;# um, in x and in y from the most early gate
set share_driver BUFx4_ASAP7_75t_L
set shared_pads 0
# The shared delay of needs sorted from the largest: that which, times the gates that
# need at least as much less one, is largest.
proc shared_delay { needs } {
  set best 0.0
  set gain 0.0
  set count 0
  foreach need $needs {
    incr count
    if {$need * ($count - 1) > $gain} { set gain [expr {$need * ($count - 1)}]; set best $need }
  }
  return $best
}
proc near_gates { gate other } {
  lassign [$gate getLocation] x y
  lassign [$other getLocation] u v
  set span [expr {$::share_span * [[ord::get_db_block] getDbUnitsPerMicron]}]
  return [expr {abs($x - $u) <= $span && abs($y - $v) <= $span}]
}
# Inserts the shared drivers and chains of this round and returns the gates so padded.
proc share_pads {} {
  set by_net {}
  dict for {group arrival} $::group_arrival {
    lassign $group kind inst
    set early [expr {$::target - $arrival}]
    if {$kind ne "gate" || $early <= $::skew_window / 2} continue
    dict lappend by_net [[$inst findITerm CLK] getNet] [list $inst $early]
  }
  set shared {}
  dict for {net gates} $by_net {
    set left [lsort -real -decreasing -index 1 $gates]
    while {[llength $left] > 1} {
      set seed [lindex $left 0 0]
      set chunk {}
      set rest {}
      foreach gate $left {
        if {[llength $chunk] < $::share_gates && [near_gates $seed [lindex $gate 0]]} {
          lappend chunk $gate
        } else {
          lappend rest $gate
        }
      }
      set left $rest
      set delay [shared_delay [lmap gate $chunk { lindex $gate 1 }]]
      if {$delay < $::driver_delay} continue
      set members [lmap gate $chunk { expr {[lindex $gate 1] >= $delay ? [lindex $gate 0] : [continue]} }]
      if {[llength $members] < 2} continue
      set xs [lmap gate $members { lindex [$gate getLocation] 0 }]
      set ys [lmap gate $members { lindex [$gate getLocation] 1 }]
      set middle [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      set pins [lmap gate $members { get_pins [pin_name $gate CLK] }]
      set driver [insert_pad $::share_driver $pins $middle]
      set ::pad_cells $::loaded_pad_cells
      set chain [pad_chain [expr {0.9 * ($delay - $::driver_delay)}]]
      set ::pad_cells $::gate_pad_cells
      foreach cell $chain { insert_pad $cell [list [get_pins [pin_name $driver A]]] $middle }
      incr ::shared_pads [expr {[llength $chain] + 1}]
      foreach gate $members { dict set shared $gate 1 }
    }
  }
  return $shared
}

# A group is known across rounds by its first flop, and keeps the list of its delay cells,
# so that one which overshoots gives back its last.
set group_pads {}
for {set round 1} {$round <= 6} {incr round} {
  measure_groups
  puts [format "balancing round %d: core-domain flops %.1f to %.1f ps at SS, spread %.1f ps, %d groups" \
    $round $earliest $latest [expr {$latest - $earliest}] [dict size $group_arrival]]
  # The target stays that of the first round, and pads are sized to 90% of the need,
  # since a cell's delay with its wire exceeds the table's.
  if {$round == 1} { set target [expr {$latest - $skew_window / 2}] }
  # Late groups give back a delay cell first, then early ones get theirs. The estimator
  # must see the removals before the next insertion.
  set removed 0
  set padded 0
  set ids {}
  dict for {group arrival} $group_arrival {
    set id [lindex [lsort [lmap pin [dict get $group_pins $group] { get_full_name $pin }]] 0]
    dict set ids $group $id
    if {$target - $arrival < -$pad_back && [dict exists $group_pads $id]
        && [llength [dict get $group_pads $id]]} {
      remove_pad [lindex [dict get $group_pads $id] end]
      dict set group_pads $id [lrange [dict get $group_pads $id] 0 end-1]
      incr removed
    }
  }
  estimate_parasitics -placement
  set shared {}
  if {$round == 1} { set shared [share_pads] }
  dict for {group arrival} $group_arrival {
    lassign $group kind inst
    set id [dict get $ids $group]
    set early [expr {$target - $arrival}]
    if {$early <= $skew_window / 2} continue
    if {[dict exists $shared $inst]} continue
    # A gate's group is padded at the gate's clock pin. Up to eight flops without one are
    # padded each at its own pin, and more get a new driver beside them.
    set flops [dict get $group_pins $group]
    if {$kind eq "gate"} {
      set loads [list [list [get_pins [pin_name $inst CLK]] $inst]]
      set ::pad_cells $gate_pad_cells
    } elseif {[llength $flops] <= 8} {
      set loads [lmap flop $flops { list $flop [[sta::sta_to_db_pin $flop] getInst] }]
      set ::pad_cells $gate_pad_cells
    } else {
      set driver [insert_pad $clock_buffer $flops [[sta::sta_to_db_pin [lindex $flops 0]] getInst]]
      set loads [list [list [get_pins [pin_name $driver A]] $driver]]
      set early [expr {$early - $driver_delay}]
      set ::pad_cells $loaded_pad_cells
    }
    # A need under the smallest delay cell gets none, and is not counted.
    set chain [pad_chain [expr {0.9 * $early}]]
    if {![llength $chain]} continue
    foreach load $loads {
      lassign $load pin near
      foreach cell $chain {
        dict lappend group_pads $id [insert_pad $cell [list $pin] $near]
      }
    }
    incr padded
  }
  puts "balancing round $round: $removed groups gave back a delay cell, $padded were padded,\
    [dict size $shared] gates share $shared_pads drivers and delay cells"
  if {!$removed && !$padded && ![dict size $shared]} break
  detailed_placement
}
measure_groups
puts [format "balanced: core-domain flops %.1f to %.1f ps at SS, spread %.1f ps, %d delay cells" \
  $earliest $latest [expr {$latest - $earliest}] $pads]
detailed_placement
estimate_parasitics -placement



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
# With the unit gates nested, the ungated tree has few buffers and most lie far from the
# macros, so each macro gate gets a branch buffer of its own, which drives the wire to
# the gate from beside the buffer that feeds it. The branch first hangs on the gate's
# nearest leaf, to measure the delay from there to the macro pin at FF. It then moves to
# the buffer, of the 40 nearest in the ungated tree, that is latest while the macro is
# still clocked no later than the earliest register feeding it, and a second pass corrects
# for the longer wire. Failing all, it takes the earliest.
set rows {}
set macro_branches 0
foreach gate $macro_gates {
  set name [string map {\\ {}} [$gate getName]]
  set macro_pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/GCLK]] -filter "direction==input"]
  set macro [get_cells -of_objects $macro_pin]
  set nearest [lsort -real -index 1 [lmap buffer $tree { list $buffer [distance $gate $buffer] }]]
  set nearest [lmap candidate [lrange $nearest 0 39] { lindex $candidate 0 }]
  set first [lindex $nearest 0]
  foreach buffer $nearest {
    if {[dict exists $leaves $buffer]} { set first $buffer; break }
  }

  set branch [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clkmacro_$macro_branches]
  set output [odb::dbNet_create $block clkmacro_${macro_branches}_clk]
  incr macro_branches
  $output setSigType CLOCK
  [$branch findITerm Y] connect $output
  [$gate findITerm CLK] connect $output
  set term [$branch findITerm A]
  set source $first
  for {set pass 1} {$pass <= 3} {incr pass} {
    lassign [$source getLocation] x y
    $branch setLocation $x $y
    $branch setPlacementStatus PLACED
    if {[$term getNet] ne "NULL"} { $term disconnect }
    $term connect [[$source findITerm Y] getNet]
    estimate_parasitics -placement
    sta::worst_slack -max
    if {$pass == 1} { set target [feeding_arrival $macro] }
    set gate_delay [expr {[clock_arrival $macro_pin fast min] - [buffer_arrival $source]}]
    if {$pass == 3} break
    set arrivals [lmap buffer $nearest { list $buffer [expr {[buffer_arrival $buffer] + $gate_delay}] }]
    set best [latest_within $arrivals $target]
    if {$best eq $source && $pass > 1} break
    set source $best
  }
  lappend rows [list $gate $macro_pin $source $target]
}
detailed_placement
global_connect
estimate_parasitics -placement

# MACRO CLOCK PADS
# The flops are later than any tree buffer once padded, so a macro hung on the latest
# buffer that suits it can still be clocked 50 ps before its feeding flops at FF and 100
# ps at SS, which costs the address paths their setup. Delay cells before the macro's
# gate bring it to within the margin of its target at FF, or to within 70 ps of its latest
# feeding flop at SS if that takes more. Padded from FF alone, banks stayed 94 to 113 ps
# early of their latest feeding flop at SS. Padded to the middle of their feeding flops at
# SS, they came out 45 to 64 ps past it, since a delay cell driving the large gate is
# slower than the table's figure, and three banks were then 83 to 89 ps after their
# earliest feeding flop.
set macro_margin 10.0  ;# ps at FF
set fast_pad_cells {HB4xp67_ASAP7_75t_L 34 HB3xp67_ASAP7_75t_L 27 HB2xp67_ASAP7_75t_L 21 HB1xp67_ASAP7_75t_L 14}
set macro_skew 70.0  ;# ps at SS, to the latest feeding flop
proc feeding_latest { macro } {
  set inputs {}
  foreach pin [get_pins -of_objects $macro -filter "direction==input"] {
    if {[lindex [split [get_full_name $pin] /] end] ni {clk rclk wclk}} { lappend inputs $pin }
  }
  set times {}
  foreach start [get_fanin -to $inputs -flat -startpoints_only] {
    if {![string match */CLK [get_full_name $start]]} continue
    set arrival [clock_arrival $start slow max]
    if {$arrival ne ""} { lappend times $arrival }
  }
  if {![llength $times]} { error "no register feeds [get_full_name $macro]" }
  return [tcl::mathfunc::max {*}$times]
}
proc chain_delay { chain table } {
  set total 0.0
  foreach cell $chain { set total [expr {$total + [dict get $table $cell]}] }
  return $total
}
sta::worst_slack -max
set chains {}
foreach row $rows {
  lassign $row gate macro_pin buffer target
  set ::pad_cells $fast_pad_cells
  set fast_chain [pad_chain [expr {0.9 * ($target - $macro_margin - [clock_arrival $macro_pin fast min])}]]
  set ::pad_cells $gate_pad_cells
  set latest [feeding_latest [get_cells -of_objects $macro_pin]]
  set slow_chain [pad_chain [expr {0.9 * ($latest - $macro_skew - [clock_arrival $macro_pin slow max])}]]
  set slow_longer [expr {[chain_delay $slow_chain $gate_pad_cells] > [chain_delay $fast_chain $gate_pad_cells]}]
  lappend chains $gate [expr {$slow_longer ? $slow_chain : $fast_chain}]
}
estimate_parasitics -placement
foreach {gate chain} $chains {
  foreach cell $chain {
    insert_pad $cell [list [get_pins [pin_name $gate CLK]]] $gate
  }
}
# The new cells need their supply pins connected here: from timing repair on, the tree's
# cells are held untouched, and global connection passes over them (ODB-0383).
detailed_placement
global_connect
estimate_parasitics -placement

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
