set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS
set flops {}
set reset_ports {}
foreach name {rst_n axil_rst_n} {
  lappend reset_ports [[$block findBTerm $name] getNet]
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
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

# CHAINS
# The flops are cut into bands from south to north, one band a chain, with counts that
# differ by one at most. A chain runs east along the lower half of its band and back west
# along the upper half, so it starts and ends near its pins on the west edge.
set flops [lsort -real -index 2 [lsort -real -index 1 $flops]]
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set count [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
  set band [lrange $flops $start [expr {$start + $count - 1}]]
  incr start $count
  set half [expr {$count / 2}]
  set order [concat \
    [lsort -real -index 1 [lrange $band 0 [expr {$half - 1}]]] \
    [lsort -real -decreasing -index 1 [lrange $band $half end]]]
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
