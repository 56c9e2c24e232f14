source flow/settings.tcl
source flow/load.tcl
load_stage $::env(FLOW_DIR)/3_macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# PORTS BY NAME
# Bits of a bus stay together in index order.
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    set base $name
    set bit -1
  }
  lappend ports [list $base $bit $name]
}
set ports [lsort -index 0 [lsort -integer -index 1 $ports]]

# Ports of a pattern that have no side yet.
set placed {}
proc ports_matching { pattern } {
  global ports placed
  set names {}
  foreach port $ports {
    if {[string match $pattern [lindex $port 0]] && ![dict exists $placed [lindex $port 2]]} {
      lappend names [lindex $port 2]
      dict set placed [lindex $port 2] 1
    }
  }
  return $names
}

# M5 tracks for the north and south edges, M4 tracks for the west edge.
set vertical_track {0.012 0.048}
set horizontal_track {0.012 0.048}
set used {}

# Spreads pins evenly between two positions along one edge, each on a free track.
proc place_edge { edge names low high } {
  global vertical_track horizontal_track used die_width die_height \
    pin_layer_vertical pin_layer_horizontal
  set count [llength $names]
  if {$count == 0} { error "no ports for the $edge edge between $low and $high" }
  if {$edge eq "west"} {
    lassign $horizontal_track offset pitch
    set layer $pin_layer_horizontal
  } else {
    lassign $vertical_track offset pitch
    set layer $pin_layer_vertical
  }
  set step [expr {($high - $low) / $count}]
  if {$step < 3 * $pitch} { error "$count pins on the $edge edge need [expr {3 * $pitch * $count}] um" }
  set index 0
  foreach name $names {
    set track [expr {round(($low + ($index + 0.5) * $step - $offset) / $pitch)}]
    incr index
    while {[dict exists $used $edge,$track]} { incr track }
    dict set used $edge,$track 1
    set position [expr {$offset + $track * $pitch}]
    switch $edge {
      south { set location [list $position 0.1] ; set size {0.024 0.2} }
      north { set location [list $position [expr {$die_height - 0.1}]] ; set size {0.024 0.2} }
      west  { set location [list 0.1 $position] ; set size {0.2 0.024} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
  }
}

# SOUTH: CORE PORTS
# Each core's pins fill its own column, core 0 westmost, above which its bank stands.
set column [expr {$core_width / 8}]
for {set core_index 0} {$core_index < 8} {incr core_index} {
  set low [expr {$core_x0 + $core_index * $column + 1.0}]
  place_edge south [ports_matching core${core_index}_*] $low [expr {$low + $column - 2.0}]
}

# NORTH: L2 AND SNOOP
place_edge north [ports_matching l2_*] \
  [expr {$core_x0 + [lindex $l2_pin_span 0] * $core_width}] \
  [expr {$core_x0 + [lindex $l2_pin_span 1] * $core_width}]

set tag_low $die_width
set tag_high 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  set box [$inst getBBox]
  set tag_low [expr {min($tag_low, double([$box xMin]) / $dbu)}]
  set tag_high [expr {max($tag_high, double([$box xMax]) / $dbu)}]
}
place_edge north [ports_matching snp_*] $tag_low $tag_high

# WEST: SCAN, CLOCK, RESET, TEST AND AXI4-LITE
# Chain i is stitched through the i-th band of flops from the south, so its pins stand
# at the band's height.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set middle [expr {$core_y0 + ($chain + 0.5) * $core_height / $scan_chains}]
  place_edge west [list scan_in\[$chain\] scan_out\[$chain\]] [expr {$middle - 0.5}] [expr {$middle + 0.5}]
  dict set placed scan_in\[$chain\] 1
  dict set placed scan_out\[$chain\] 1
}
set names {}
foreach name {clk rst_n axil_rst_n test_mode scan_en} {
  lappend names {*}[ports_matching $name]
}
place_edge west $names [expr {$core_y0 + 0.63 * $core_height}] [expr {$core_y0 + 0.66 * $core_height}]
place_edge west [ports_matching axil_*] \
  [expr {$core_y0 + 0.67 * $core_height}] [expr {$core_y0 + 0.99 * $core_height}]

# Every signal port has a side.
foreach port $ports {
  if {![dict exists $placed [lindex $port 2]]} { error "port [lindex $port 2] has no side" }
}

write_db $::env(FLOW_DIR)/4_pins.odb
