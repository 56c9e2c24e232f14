set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS
# Each flop with the clock gate that drives it, or clk for the flops on the free clock.
proc clock_gate { inst } {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  while {$driver ne "NULL"} {
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} { return [$cell getName] }
    set input [$cell findITerm A]
    if {$input eq "NULL"} break
    set driver [[$input getNet] getFirstOutput]
  }
  return clk
}
set flops {}
set reset_ports {}
foreach name {rst_n axil_rst_n} {
  lappend reset_ports [[$block findBTerm $name] getNet]
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [clock_gate $inst]]
}
set total [llength $flops]
if {$total < $scan_chains} { error "only $total scan flops for $scan_chains chains" }

# A chain ends on a flop whose output drives no port and that is no synchronizer's first
# stage, which takes a reset pin at D, directly or through one inverter or buffer.
proc may_end_chain { inst } {
  global reset_ports
  set output [[$inst findITerm QN] getNet]
  if {$output ne "NULL" && [llength [$output getBTerms]] > 0} { return 0 }
  set net [[$inst findITerm D] getNet]
  if {$net in $reset_ports} { return 0 }
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} continue
    set inputs {}
    foreach input [[$term getInst] getITerms] {
      if {[$input isInputSignal]} { lappend inputs [$input getNet] }
    }
    if {[llength $inputs] == 1 && [lindex $inputs 0] in $reset_ports} { return 0 }
  }
  return 1
}

# CLUSTERS
# A scan path between flops behind different clock gates is timed from the point where
# their clock paths part, near the root, and the derate on the rest of both paths costs
# hold at FF. Stitched by place alone, 11,356 of 15,311 links joined two gates and 9,148
# missed hold with the nested tree. The flops are taken in clusters of one gate within
# one square of the cluster tile, so that most links stay behind one gate.
set cluster_tile 10.0  ;# um
set clusters {}
foreach flop $flops {
  lassign $flop inst x y gate
  dict lappend clusters [list $gate [expr {int($x / $cluster_tile)}] [expr {int($y / $cluster_tile)}]] $flop
}
set parts {}
dict for {key members} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  foreach flop $members {
    set sum_x [expr {$sum_x + [lindex $flop 1]}]
    set sum_y [expr {$sum_y + [lindex $flop 2]}]
  }
  set count [llength $members]
  lappend parts [list [lsort -real -index 1 $members] [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# CHAINS
# The clusters are taken from south to north, by their middle, and each chain takes the
# next ones up to its count, which differ by one at most between chains; a cluster at the
# boundary is split. A chain runs east along the southern half of its clusters and back
# west along the northern half, so it starts and ends near its pins on the west edge.
set parts [lsort -real -index 2 $parts]
set next_part 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set count [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
  set band {}
  set taken 0
  while {$taken < $count} {
    lassign [lindex $parts $next_part] members x y
    set room [expr {$count - $taken}]
    if {[llength $members] > $room} {
      lappend band [list [lrange $members 0 [expr {$room - 1}]] $x $y]
      lset parts $next_part 0 [lrange $members $room end]
      incr taken $room
    } else {
      lappend band [list $members $x $y]
      incr taken [llength $members]
      incr next_part
    }
  }
  set half [expr {[llength $band] / 2}]
  set order {}
  foreach part [lsort -real -index 1 [lrange $band 0 [expr {$half - 1}]]] {
    lappend order {*}[lindex $part 0]
  }
  foreach part [lsort -real -decreasing -index 1 [lrange $band $half end]] {
    lappend order {*}[lreverse [lindex $part 0]]
  }
  set order [lmap flop $order { lindex $flop 0 }]
  for {set last [expr {$count - 1}]} {![may_end_chain [lindex $order $last]]} {incr last -1} {
    if {$last == 0} { error "no flop of chain $chain may end it" }
  }
  set order [concat [lreplace $order $last $last] [lindex $order $last]]

  set port [$block findBTerm scan_in\[$chain\]]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in_$chain]
    $port connect $net
  }
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$flop getId]"]
      $output connect $net
    }
  }

  set port [$block findBTerm scan_out\[$chain\]]
  set placeholder [$port getNet]
  $port disconnect
  odb::dbNet_destroy $placeholder
  $port connect $net
  puts "scan chain $chain: $count flops"
}
