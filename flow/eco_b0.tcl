set corner_names [list $b0_corner]
source flow/settings.tcl
if {$b0_mode eq "shift"} { source flow/shift_views.tcl }
source flow/corners.tcl
set_thread_count $::env(FLOW_THREADS)
set reports $::env(FLOW_DIR)/reports

# SETTINGS
set slew_limit        100   ;# ps, the B0 limit on data nets
set slew_margin       5     ;# percent below the limit that a resized driver aims for
set hold_margin       2     ;# ps beyond the 10 ps hold uncertainty
set setup_margin      10    ;# ps of SS setup slack that a hold buffer must leave
set hold_buffer       BUFx2_ASAP7_75t_R
set hold_buffer_delay 30    ;# ps, its delay at SS, for the setup guard
set buffers_per_end   4
set hold_buffer_limit 0.01  ;# hold buffers of one session, of the cells at its start
set vt_swap_slack     60    ;# ps of SS setup slack that a driver needs to go one threshold slower
set change_limit      0.03  ;# added and resized cells, of the cells at the start
set move_limit        {2 1} ;# um, x and y, for a resized cell: 37 sites and 3 rows
set new_cell_limit    {20 5} ;# um, x and y, for a new cell

# DATABASE AND PARASITICS
# Nets that keep their wires take the A0 extraction, and nets that the ECO changes are
# estimated from placement. The resizer keeps its own changes up to date, but a cell
# swapped by hand leaves its nets pending, and the next repair command then stops with
# EST-0104. So after each such pass everything is estimated and read again, and the nets
# changed so far, which have no wire or a stale A0 entry, are estimated once more.
set ::env(FLOW_SDC) [string map [list _func.sdc _$b0_mode.sdc] $::env(FLOW_SDC)]
# The block's cells at the start are recorded before the first annotation.
proc record_start {} {
  set ::block [ord::get_db_block]
  set ::start_masters [dict create]
  set ::start_places [dict create]
  foreach inst [$::block getInsts] {
    dict set ::start_masters [$inst getName] [[$inst getMaster] getName]
    dict set ::start_places [$inst getName] [$inst getLocation]
  }
}

proc annotate {} {
  estimate_parasitics -placement
  read_spef -corner $::b0_corner $::env(A0_DIR)/final.spef
  set nets [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_masters $name] && [dict get $::start_masters $name] eq [[$inst getMaster] getName]} continue
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} { dict set nets [[$term getNet] getName] 1 }
    }
  }
  foreach net [$::block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      dict set nets [$net getName] 1
    }
  }
  foreach name [dict keys $nets] { est::estimate_parasitic_net [get_nets $name] }
  return [dict size $nets]
}
source flow/load_routed.tcl
lassign [load_routed_stage $b0_input {if {![info exists ::block]} record_start; annotate}] picked stale

# The resizer reads only the design's slew limit, and none that the SDC sets on a
# clock's data paths, so the session holds every net to the data-net limit. Clock nets
# are never repaired here.
set_max_transition $slew_limit [current_design]

proc report_lines { command } {
  tee -quiet -variable text $command
  return [split $text \n]
}

proc slew_violators {} {
  set pins {}
  foreach line [report_lines {report_check_types -max_slew -violators -no_line_splits}] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} { lappend pins $name }
  }
  return $pins
}

# {pin slack} of each endpoint under a slack, worst first
proc endpoints { check limit } {
  set ends {}
  foreach line [report_lines [list report_checks -path_delay $check -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $limit -format end -no_line_splits]] {
    if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> name slack]} {
      lappend ends [list $name $slack]
    }
  }
  return [lsort -real -index 1 $ends]
}

proc summary { label } {
  set lines {}
  foreach check {max min} {
    lappend lines [format "%s, %s: WNS %.1f ps, TNS %.1f ps, %d endpoints" $label \
      [expr {$check eq "max" ? "setup" : "hold"}] [sta::worst_slack -$check] \
      [sta::total_negative_slack -$check] [sta::endpoint_violation_count $check]]
  }
  lappend lines "$label, slew over $::slew_limit ps: [llength [slew_violators]] pins"
  return $lines
}

set lines [concat [list "nets estimated again: $stale"] [summary "start"]]

# FILL
# The A0 fillers come out, and fill is placed again after the route.
remove_fillers
set start_masters [dict filter $start_masters script {name master} { expr {![string match FILLER* $master]} }]
set start_cells [dict size $start_masters]

source flow/route_layers.tcl
global_route -start_incremental

# Combinational cells off the clock tree. A flop keeps its cell, since a wider one would
# move its clock pin and reroute a leaf net of the tree.
set registers [dict create]
foreach inst [all_registers -cells] { dict set registers [get_full_name $inst] 1 }
proc resizable { inst } {
  if {[dict exists $::registers [get_full_name $inst]] || [get_property $inst is_macro]} { return 0 }
  set db_inst [sta::sta_to_db_inst $inst]
  if {[$db_inst isDoNotTouch]} { return 0 }
  foreach term [$db_inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
  }
  return 1
}

# LEGALIZATION
# Resized cells are legalized right after the sizing passes, within the move limit, and
# new cells at the end. All other cells stay locked, so that their routed wires stand. A
# resized cell that finds no place within the limit goes back to its old size, and the
# resized cells are legalized again from their old places, since a failed run leaves some
# of them moved.
proc legalize { movable limit } {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set log $::reports/${::b0_stage}_placement.log
  set failed [catch {tee -file $log [list detailed_placement -max_displacement $limit]}]
  foreach inst $locked { $inst setPlacementStatus PLACED }
  if {!$failed} { return {} }
  set in [open $log]
  set names [regexp -all -inline {DPL-0035\]\s+(\S+)} [read $in]]
  close $in
  if {![llength $names]} { error "detailed placement failed, see $log" }
  return [dict values $names]
}

proc resized_cells {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_masters $name] && [dict get $::start_masters $name] ne [[$inst getMaster] getName]} {
      dict set cells $name 1
    }
  }
  return $cells
}

set restored 0
proc legalize_resized {} {
  set cells [resized_cells]
  for {set round 1} {[llength [set stuck [legalize $cells $::move_limit]]]} {incr round} {
    if {$round == 5} { error "resized cells without a place within $::move_limit um: [lrange $stuck 0 9]" }
    foreach name $stuck {
      [$::block findInst $name] swapMaster [[ord::get_db] findMaster [dict get $::start_masters $name]]
      dict unset cells $name
      incr ::restored
    }
    foreach name [concat $stuck [dict keys $cells]] {
      [$::block findInst $name] setLocation {*}[dict get $::start_places $name]
    }
  }
}

proc net_slew { net } {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

if {"slew" in $b0_repairs} {
  # DRIVER SIZES FOR SLEW
  # The driver of each net over the limit takes the smallest larger size of its own
  # function and threshold voltage that brings the net under the target, as long as no
  # input net goes over the limit or over its slew before.
  set target [expr {$slew_limit * (1 - $slew_margin / 100.0)}]
  set nets [dict create]
  foreach name [slew_violators] {
    set port [$block findBTerm $name]
    if {$port ne "NULL"} {
      set net [get_nets [[$port getNet] getName]]
    } else {
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    }
    if {$net ne "" && $net ne "NULL"} { dict set nets [get_full_name $net] $net }
  }
  set upsized 0
  dict for {name net} $nets {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} continue
    set inst [get_cells -of_objects $driver]
    if {![resizable $inst]} continue
    set cell [get_lib_cells -of_objects $inst]
    if {![regexp {^(.+?)x[0-9]+(p[0-9]+)?f?_ASAP7_75t_(L|R|SL)$} [get_name $cell] -> function - vt]} continue
    set sizes {}
    foreach other [get_lib_cells */${function}x*_ASAP7_75t_$vt] {
      if {![get_property $other dont_use] && [get_property $other area] > [get_property $cell area]} {
        lappend sizes [list [get_property $other area] [get_name $other]]
      }
    }
    if {![llength $sizes]} continue
    set inputs [get_pins -of_objects $inst -filter "direction==input"]
    set bounds [lmap pin $inputs { expr {max($slew_limit, [get_property $pin slew_max])} }]
    set fixed 0
    foreach size [lsort -real -index 0 $sizes] {
      replace_cell $inst [lindex $size 1]
      set fixed [expr {[net_slew $net] <= $target}]
      foreach pin $inputs bound $bounds {
        if {[get_property $pin slew_max] > $bound} { set fixed 0 }
      }
      if {$fixed} break
    }
    if {$fixed} {
      incr upsized
    } else {
      replace_cell $inst [get_name $cell]
    }
  }
  legalize_resized
  lappend lines "slew: [dict size $nets] nets over the limit, $upsized drivers upsized, $restored put back for want of room"
  annotate

  # BUFFERS FOR SLEW
  # What sizing left, mostly flop outputs, gets buffers. With a margin here, the repair
  # also took on the 1,000 or so nets between 95 and 100 ps, and doubled the buffers.
  repair_design
}

# SETUP AT SS
# Only where the start misses it, by sizes and buffers without clones or pin swaps. The
# last session comes back to it, since hold buffers at FF can cost SS setup on paths that
# pass their nets.
if {"setup" in $b0_repairs && [sta::worst_slack -max] < 0} {
  repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
}

if {$b0_corner eq "slow" && "hold" in $b0_repairs} {
  # SS SETUP SLACK
  # The fast session cannot time SS, so this one leaves the setup slack of every endpoint,
  # and of the driver of each endpoint within 40 ps of its hold check, for the guards of
  # hold repair. scan_en is freed as in hold repair, so that SI pins count too.
  unset_case_analysis [get_ports scan_en]
  set out [open $::env(FLOW_DIR)/b0_setup_slack.txt w]
  foreach end [endpoints max 1e6] { puts $out $end }
  foreach end [endpoints min 40] {
    set net [get_nets -quiet -of_objects [get_pins -quiet [lindex $end 0]]]
    if {$net eq "" || $net eq "NULL"} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      puts $out "[get_full_name $driver] [get_property $driver slack_max]"
    }
  }
  close $out
  set_case_analysis 0 [get_ports scan_en]
}
set setup_slack [dict create]
if {"hold" in $b0_repairs} {
  set in [open $::env(FLOW_DIR)/b0_setup_slack.txt]
  while {[gets $in line] >= 0} { dict set setup_slack {*}$line }
  close $in
}
proc setup_slack { name } {
  if {[dict exists $::setup_slack $name]} { return [dict get $::setup_slack $name] }
  return -1e9
}

# HOLD
# Endpoints under the margin are taken worst first. The driver goes one threshold
# voltage slower if its SS setup slack allows, which moves no wire since the layouts are
# the same. Buffers then go right at each endpoint still short, as far as its SS setup
# slack allows. A buffer changes the load of its neighbours on the net, so a few passes
# are made. In func, scan_en is freed, so that the paths into SI are repaired too.
if {"hold" in $b0_repairs} {
  if {$b0_mode eq "func"} { unset_case_analysis [get_ports scan_en] }
  proc hold_ends { margin } {
    set pins {}
    foreach end [endpoints min $margin] {
      if {[get_ports -quiet [lindex $end 0]] eq ""} { lappend pins [get_pins [lindex $end 0]] }
    }
    return $pins
  }
  set slower {SL L L R}
  set swapped 0
  set hold_added 0
  set buffers_at [dict create]
  proc buffers_at { name } {
    if {[dict exists $::buffers_at $name]} { return [dict get $::buffers_at $name] }
    return 0
  }
  set hold_limit [expr {int($hold_buffer_limit * $start_cells)}]
  set hold_start [llength [endpoints min $hold_margin]]
  for {set pass 1} {$pass <= 3} {incr pass} {
    set ends [hold_ends $hold_margin]
    if {![llength $ends]} break
    set swaps 0
    foreach pin $ends {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      if {[llength $driver] != 1 || ![resizable [get_cells -of_objects $driver]]
          || [setup_slack [get_full_name $driver]] < $vt_swap_slack} continue
      set inst [get_cells -of_objects $driver]
      set cell [get_property $inst ref_name]
      if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $cell -> stem vt] || ![dict exists $slower $vt]} continue
      set before [get_property $pin slack_min]
      replace_cell $inst $stem[dict get $slower $vt]
      if {[get_property $pin slack_min] > $before && [get_property $driver slew_max] <= $slew_limit} {
        incr swaps
      } else {
        replace_cell $inst $cell
      }
    }
    if {$swaps} { annotate }
    incr swapped $swaps

    foreach pin $ends {
      set name [get_full_name $pin]
      while {[get_property $pin slack_min] < $hold_margin && [buffers_at $name] < $buffers_per_end
             && $hold_added < $hold_limit
             && [setup_slack $name] - ([buffers_at $name] + 1) * $hold_buffer_delay > $setup_margin} {
        insert_buffer -buffer_cell $hold_buffer -load_pins $pin -buffer_name hold -net_name hold_net
        dict incr buffers_at $name
        incr hold_added
      }
    }
  }
  set left [endpoints min $hold_margin]
  if {$b0_mode eq "func"} { set_case_analysis 0 [get_ports scan_en] }
  lappend lines "hold under $hold_margin ps: $hold_start endpoints, [expr {$pass - 1}] passes,\
    $swapped drivers one threshold slower, $hold_added buffers, [llength $left] left"
  foreach end [lrange $left 0 19] { lappend lines "  left: $end" }
}

# PLACEMENT OF THE CHANGES
legalize_resized
set resized_cells [resized_cells]
set new_cells [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start_masters [$inst getName]]} { dict set new_cells [$inst getName] 1 }
}
if {[llength [legalize $new_cells $new_cell_limit]]} { error "new cells without a place within $new_cell_limit um" }
global_connect
check_placement -verbose -report_file_name $reports/${b0_stage}_placement.rpt
lappend lines "resized cells put back for want of room, in all: $restored"

# NETS TO ROUTE AGAIN
# Every net on a new, moved or resized cell, except where only the threshold voltage
# changed in place, since the L, R and SL layouts of a cell are the same.
set nets [dict create]
foreach name [concat [dict keys $resized_cells] [dict keys $new_cells]] {
  set inst [$block findInst $name]
  if {[dict exists $resized_cells $name]} {
    regsub {_ASAP7_75t_(L|R|SL)$} [dict get $start_masters $name] {} was
    regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} now
    if {$was eq $now && [$inst getLocation] eq [dict get $start_places $name]} continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getSigType] eq "CLOCK"} { error "[$net getName] is a clock net, which the ECO must not touch" }
    dict set nets [$net getName] $net
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
tee -variable route_log {global_route -end_incremental -allow_congestion -verbose}
set overflow ""
foreach line [split $route_log \n] {
  regexp {^Total\s.*/\s*(\d+)\s*$} $line -> overflow
}
if {$overflow eq ""} { error "no overflow total in the global route report" }
set added [dict size $new_cells]
set resized [dict size $resized_cells]
lappend lines "cells at the start $start_cells: $added added, $resized resized, nets to route again: [dict size $nets]" \
  "global route overflow: $overflow" {*}[summary "after repair"]

write_db $::env(FLOW_DIR)/$b0_stage.odb
write_summary $b0_stage $lines
if {$overflow > 0} { error "global route overflow $overflow in the ECO" }
if {$added + $resized > $change_limit * $start_cells} {
  error "the ECO changed [expr {$added + $resized}] cells, over [expr {100 * $change_limit}]% of $start_cells"
}
