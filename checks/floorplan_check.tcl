set failures 0

proc result { ok label detail } {
  global failures
  if {$ok} {
    puts "PASS $label: $detail"
  } else {
    puts "FAIL $label: $detail"
    incr failures
  }
}

# Scan flops and ports that a net reaches, through any buffers that repair put in.
proc scan_loads { net } {
  set flops {}
  set ports [$net getBTerms]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[[$term getMTerm] getName] eq "SI"} {
      lappend flops $inst
    } elseif {[$term isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [scan_loads [$output getNet]] more_flops more_ports
          lappend flops {*}$more_flops
          lappend ports {*}$more_ports
        }
      }
    }
  }
  return [list $flops $ports]
}

proc microns { value } {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# TARGETS
set target_utilization 0.54
set target_aspect      1.5
set target_top_layer   M7
set target_supply      M9
set target_chains      16
set target_channel     {10.0 12.0}  ;# um between the pin edges of a bank pair
set target_north_share {0.55 0.65}  ;# of the rows beside the bank row
set tap_rule           30.0

proc check_all {} {
  global target_utilization target_aspect target_top_layer target_supply target_chains \
    target_channel target_north_share tap_rule

  # SETTINGS
  foreach name {core_utilization core_aspect macro_halo bank_channel bank_south_share
      max_routing_layer supply_pin_layer scan_chains tap_distance} {
    if {![info exists ::$name]} { error "settings give no $name" }
  }
  result [expr {$::core_utilization == $target_utilization}] "settings utilization" \
    "$::core_utilization, target $target_utilization"
  result [expr {$::core_aspect == $target_aspect}] "settings aspect" "$::core_aspect, target $target_aspect"
  result [expr {$::max_routing_layer eq $target_top_layer}] "settings routing layers" \
    "top signal layer $::max_routing_layer, target $target_top_layer"
  result [expr {$::supply_pin_layer eq $target_supply}] "settings supply pins" \
    "$::supply_pin_layer, target $target_supply"
  result [expr {$::scan_chains == $target_chains}] "settings scan chains" "$::scan_chains, target $target_chains"
  lassign $target_channel low high
  result [expr {$::bank_channel >= $low && $::bank_channel <= $high}] "settings bank channel" \
    "$::bank_channel um, target $low to $high um"
  lassign $target_north_share low high
  set north [expr {1 - $::bank_south_share}]
  result [expr {$north >= $low && $north <= $high}] "settings north band" \
    "$north of the rows, target $low to $high"
  lassign $::macro_halo halo_x halo_y
  result [expr {$halo_x > 0 && $halo_y > 0}] "settings keep-out" "$halo_x x $halo_y um around every macro"
  result [expr {$::tap_distance <= $tap_rule}] "settings tap distance" "$::tap_distance um, rule $tap_rule um"

  set db [ord::get_db]
  set block [ord::get_db_block]
  set tech [$db getTech]
  set core [$block getCoreArea]
  set core_x0 [microns [$core xMin]]
  set core_x1 [microns [$core xMax]]
  set core_y0 [microns [$core yMin]]
  set core_y1 [microns [$core yMax]]
  set core_width [expr {$core_x1 - $core_x0}]
  set core_height [expr {$core_y1 - $core_y0}]

  # UTILIZATION AND OUTLINE
  set property [odb::dbDoubleProperty_find $block synth_cell_area_um2]
  if {$property eq "NULL"} { error "the database does not record the synthesis area" }
  set utilization [expr {[$property getValue] / ($core_width * $core_height)}]
  result [expr {abs($utilization - $target_utilization) < 0.005}] "utilization" \
    [format "cells and macros at synthesis fill %.3f of the core, target %.2f" $utilization $target_utilization]
  set aspect [expr {$core_width / $core_height}]
  result [expr {abs($aspect - $target_aspect) < 0.01}] "outline" \
    [format "core %.2f x %.2f um, aspect %.3f, target %.2f" $core_width $core_height $aspect $target_aspect]

  # MACROS
  set banks {}
  set tags {}
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    lappend macros $inst
    set name [string map {\\ {}} [$inst getName]]
    if {[$master getName] eq "fakeram_256x64" && [regexp {gen_bank\[(\d+)\]} $name -> index]} {
      dict set banks $index $inst
    } elseif {[$master getName] eq "fakeregfile_64x64" && [regexp {gen_way\[(\d+)\]} $name -> index]} {
      dict set tags $index $inst
    } else {
      result 0 "macro $name" "unexpected [$master getName]"
    }
  }
  result [expr {[dict size $banks] == 8 && [dict size $tags] == 4}] "macro count" \
    "[dict size $banks] data banks, [dict size $tags] tag macros"
  if {[dict size $banks] != 8 || [dict size $tags] != 4} { error "macros missing" }

  foreach inst $macros {
    set name [string map {\\ {}} [$inst getName]]
    set master [$inst getMaster]
    set box [$inst getBBox]
    set problems {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "status [$inst getPlacementStatus]" }
    if {[microns [$box xMin]] < $core_x0 || [microns [$box xMax]] > $core_x1 ||
        [microns [$box yMin]] < $core_y0 || [microns [$box yMax]] > $core_y1} {
      lappend problems "outside the core"
    }
    if {[$box xMin] % 54 != 0 || [$box yMin] % 270 != 0} { lappend problems "off the site and row grid" }
    set orient [$inst getOrient]
    set legal {R0}
    if {[$master getSymmetryX]} { lappend legal MX }
    if {[$master getSymmetryY]} { lappend legal MY }
    if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend legal R180 }
    if {$orient ni $legal} { lappend problems "orientation $orient" }
    foreach other $macros {
      if {$other eq $inst} continue
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
          [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        lappend problems "overlaps [string map {\\ {}} [$other getName]]"
      }
    }
    result [expr {[llength $problems] == 0}] "macro placement $name" \
      [expr {[llength $problems] ? [join $problems ", "] : "$orient at [microns [$box xMin]] [microns [$box yMin]]"}]
  }

  # BANK ROW
  # The even bank of a pair is mirrored, so both pin edges (west edge in R0) face the channel.
  set column [expr {$core_width / 8}]
  set bank_y [[dict get $banks 0] getBBox]
  set row_ok 1
  for {set bank 0} {$bank < 8} {incr bank} {
    set box [[dict get $banks $bank] getBBox]
    set center [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set low [expr {$core_x0 + $bank * $column}]
    result [expr {$center >= $low && $center <= $low + $column}] "bank $bank column" \
      [format "centre at %.2f um, port column %.2f to %.2f um" $center $low [expr {$low + $column}]]
    if {[$box yMin] != [$bank_y yMin]} { set row_ok 0 }
  }
  result $row_ok "bank row" "all eight banks at y [microns [$bank_y yMin]] um"
  set north [expr {($core_y1 - [microns [$bank_y yMax]]) / ($core_height - [microns [$bank_y getDY]])}]
  lassign $target_north_share low high
  result [expr {$north >= $low && $north <= $high}] "north band" \
    [format "%.3f of the rows beside the bank row, target %.2f to %.2f" $north $low $high]
  lassign $target_channel low high
  for {set pair 0} {$pair < 4} {incr pair} {
    set west [dict get $banks [expr {2 * $pair}]]
    set east [dict get $banks [expr {2 * $pair + 1}]]
    set channel [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    set facing [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"}]
    result [expr {$facing && $channel >= $low && $channel <= $high}] "bank pair $pair" \
      [format "%s and %s, pin channel %.2f um, target %.1f to %.1f um" \
        [$west getOrient] [$east getOrient] $channel $low $high]
  }
  set bank_width [microns [[[dict get $banks 0] getMaster] getWidth]]
  set needed [expr {8 * $bank_width + 4 * $::bank_channel}]
  result [expr {$needed <= $core_width}] "bank row fit" \
    [format "%.2f um of banks and channels in a %.2f um core" $needed $core_width]

  # TAG PAIRS
  set tag_low $core_x1
  set tag_high $core_x0
  for {set pair 0} {$pair < 2} {incr pair} {
    set west [dict get $tags [expr {2 * $pair}]]
    set east [dict get $tags [expr {2 * $pair + 1}]]
    set facing [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0" &&
      [[$west getBBox] xMax] < [[$east getBBox] xMin]}]
    set above [expr {[[$west getBBox] yMin] > [$bank_y yMax] && [[$east getBBox] yMin] > [$bank_y yMax]}]
    result [expr {$facing && $above}] "tag pair $pair" \
      "[$west getOrient] and [$east getOrient], [expr {$above ? {north of} : {not north of}}] the bank row"
    set tag_low [expr {min($tag_low, [microns [[$west getBBox] xMin]])}]
    set tag_high [expr {max($tag_high, [microns [[$east getBBox] xMax]])}]
  }

  # KEEP-OUTS
  lassign $::macro_halo halo_x halo_y
  set dbu [$block getDbUnitsPerMicron]
  set keepouts {}
  foreach inst $macros {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
      [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
  }
  set intruders 0
  set unplaced 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {![$inst isPlaced]} { incr unplaced; continue }
    set box [$inst getBBox]
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        incr intruders
        break
      }
    }
  }
  result [expr {$unplaced == 0}] "placement" "$unplaced cells unplaced"

  # SUPPLY PINS
  set floating {}
  foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
      set type [[$term getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$term getNet]
      if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
        lappend floating "[$inst getName]/[[$term getMTerm] getName]"
      }
    }
  }
  result [expr {[llength $floating] == 0}] "supply pins" \
    "[llength $floating] supply pins off VDD and VSS [lrange $floating 0 4]"
  result [expr {$intruders == 0}] "keep-outs" "$intruders cells inside a macro keep-out of $halo_x x $halo_y um"

  # TAPS
  # Every row, the bank channels included, starts and ends with a tap.
  set tap_ends {}
  foreach inst [$block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict set tap_ends [$box yMin],[$box xMin] 1
    dict set tap_ends [$box yMin],[$box xMax] 1
  }
  set bare 0
  set rows 0
  foreach row [$block getRows] {
    incr rows
    set box [$row getBBox]
    if {![dict exists $tap_ends [$box yMin],[$box xMin]] || ![dict exists $tap_ends [$box yMin],[$box xMax]]} {
      incr bare
    }
  }
  result [expr {$rows > 0 && $bare == 0}] "row taps" "$bare of $rows rows lack a tap at an end"

  # PIN SIDES
  set die [$block getDieArea]
  set sides {}
  set wrong {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} { lappend wrong "$name unplaced"; continue }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      if {$layer ne $target_supply} { lappend wrong "$name on $layer" }
      continue
    }
    if {[$tech findLayer $layer] eq "NULL" ||
        [[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer $target_top_layer] getRoutingLevel]} {
      lappend wrong "$name on $layer"
    }
    if {[$box xMin] == [$die xMin]} {
      set side west
    } elseif {[$box yMin] == [$die yMin]} {
      set side south
    } elseif {[$box yMax] == [$die yMax]} {
      set side north
    } else {
      set side east
    }
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {[regexp {^core(\d)_} $name -> port]} {
      set low [expr {$core_x0 + $port * $column}]
      if {$side ne "south" || $x < $low || $x > $low + $column} { lappend wrong "$name $side at $x" }
    } elseif {[string match snp_* $name]} {
      if {$side ne "north" || $x < $tag_low || $x > $tag_high} { lappend wrong "$name $side at $x" }
    } elseif {[string match l2_* $name]} {
      if {$side ne "north"} { lappend wrong "$name $side" }
    } elseif {$side ne "west"} {
      lappend wrong "$name $side"
    }
    dict incr sides $side
  }
  result [expr {[llength $wrong] == 0}] "pin sides" \
    [expr {[llength $wrong] ? "[llength $wrong] wrong: [lrange $wrong 0 9]" : $sides}]

  # SCAN
  # Ports are buffered, and repair may give scan_en a buffer tree, so a test enable is
  # traced back through buffers to its port.
  proc source_port { net } {
    while {$net ne "NULL"} {
      set bterms [$net getBTerms]
      if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return "" }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
  }
  set plain {}
  set scan_flops {}
  set stitched 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      dict set scan_flops $inst 1
      if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} { lappend plain "[$inst getName] SE" }
      if {[[$inst findITerm SI] getNet] ne "NULL"} { incr stitched }
    } elseif {[regexp {^DFF|^DHL|^DLL} $master]} {
      lappend plain [$inst getName]
    }
  }
  result [expr {[llength $plain] == 0 && [dict size $scan_flops] > 0}] "scan flops" \
    "[dict size $scan_flops] scan flops, [llength $plain] flops outside scan: [lrange $plain 0 4]"

  set gates_off {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    set expected [expr {$name eq "u_clock_reset/u_axil_gate/u_icg" ? "test_mode" : "scan_en"}]
    set net [[$inst findITerm SE] getNet]
    if {[source_port $net] ne $expected} { lappend gates_off $name }
  }
  result [expr {[llength $gates_off] == 0}] "clock gate test enables" \
    "[llength $gates_off] gates not on their test enable: [lrange $gates_off 0 4]"

  if {$stitched == 0} {
    puts "NOTE scan chains: not stitched yet"
    return
  }
  set lengths {}
  set seen {}
  set broken {}
  for {set chain 0} {$chain < $target_chains} {incr chain} {
    set port [$block findBTerm scan_in\[$chain\]]
    set out [$block findBTerm scan_out\[$chain\]]
    if {$port eq "NULL" || $out eq "NULL" || [$port getNet] eq "NULL"} {
      lappend broken "chain $chain has no ports"
      continue
    }
    set net [$port getNet]
    set length 0
    while 1 {
      lassign [scan_loads $net] next ports
      if {$out in $ports} break
      if {[llength $next] != 1 || [dict exists $seen [lindex $next 0]]} {
        lappend broken "chain $chain breaks after $length flops"
        break
      }
      set flop [lindex $next 0]
      dict set seen $flop 1
      incr length
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        lappend broken "chain $chain ends at [$flop getName]"
        break
      }
    }
    lappend lengths $length
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  result [expr {[llength $broken] == 0 && [llength $lengths] == $target_chains}] "scan chains" \
    "[llength $lengths] chains traced, target $target_chains [lrange $broken 0 3]"
  result [expr {$longest - $shortest <= 1}] "scan balance" "$shortest to $longest flops a chain"
  result [expr {[dict size $seen] == [dict size $scan_flops]}] "scan coverage" \
    "[dict size $seen] of [dict size $scan_flops] scan flops on a chain"
}

if {[catch {
  source $::env(FLOORPLAN_SETTINGS)
  read_db $::env(FLOORPLAN_DB)
  check_all
} message]} {
  puts "FAIL check: $message"
  exit 1
}
if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
exit 0
