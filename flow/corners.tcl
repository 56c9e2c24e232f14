set_thread_count 8

# SLOW AND FAST CORNERS
# The stages from the clock tree on time SS and FF together, unless a script names one
# in corner_names. The macros have one view, read into both. The FF file of the RVT
# gates gives XOR, XNOR and half adders arcs that the SS file lacks, which only costs a
# warning for each.
suppress_message STA 1111
suppress_message STA 1212
suppress_message STA 1140
if {![info exists corner_names]} { set corner_names {slow fast} }
define_corners {*}$corner_names
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lib_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
# A shift-mode session names its own copies of the SEQ views in seq_lib_dir
# (flow/shift_views.tcl).
if {![info exists seq_lib_dir]} { set seq_lib_dir $lib_dir }
foreach {corner process} {slow SS fast FF} {
  if {$corner ni $corner_names} continue
  foreach vt {LVT RVT SLVT} {
    dict for {group date} $lib_dates {
      set dir [expr {$group eq "SEQ" ? $seq_lib_dir : $lib_dir}]
      read_liberty -corner $corner [glob $dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib*]
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
  read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
}

# DATABASE AND CONSTRAINTS
# With the tree built, the SDC propagates the clocks and counts the port budgets from
# the registers' mean clock arrival.
proc load_clocked_stage { odb } {
  read_db $odb
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  set_placement_padding -global -left $::cell_padding -right $::cell_padding
}

# CLOCK ARRIVAL
# Rising edge at a pin, early (min) or late (max), at one corner, in ps.
proc clock_arrival { pin corner side } {
  set times {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [$path tag]
    if {[lindex $tag 1] eq $corner && [string match "*(clock prop)*" $tag]} {
      lappend times [$path arrival]
    }
  }
  $paths finish
  if {![llength $times]} { return "" }
  return [sta::time_sta_ui [tcl::mathfunc::$side {*}$times]]
}

# INSERTION AND SKEW
# Early arrival over the clock pins of the scan flops, at each corner.
proc insertion_summary {} {
  set registers {}
  foreach pin [all_registers -clock_pins] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend registers $pin }
  }
  sta::worst_slack -max
  set lines {}
  foreach corner $::corner_names {
    set times [lsearch -all -inline -not [lmap pin $registers { clock_arrival $pin $corner min }] {}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    lappend lines [format "%s insertion at %d flops: mean %.1f ps, %.1f to %.1f ps, spread %.1f ps" \
      $corner [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $low $high \
      [expr {$high - $low}]]
  }
  return $lines
}

# STAGE SUMMARY
# Slack at both corners, cells and hold buffers, written to reports/STAGE.txt.
proc write_summary { stage {lines {}} } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  set hold_count 0
  set hold_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock] || $type in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $type]} continue
    set area [expr {double([$master getArea]) / $dbu / $dbu}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
    }
  }
  set summary [open $::env(FLOW_DIR)/reports/$stage.txt w]
  foreach {corner check} {slow max fast min slow min fast max} {
    if {$corner ni $::corner_names} continue
    puts $summary [format "%-5s %-4s WNS %8.1f ps  TNS %10.1f ps" $corner \
      [expr {$check eq "max" ? "setup" : "hold"}] \
      [sta::worst_slack -$check -scene $corner] [sta::total_negative_slack -$check -scene $corner]]
  }
  puts $summary [format "cells %d, area %.1f um2 (without macros, taps and fillers)" $cells $cell_area]
  puts $summary [format "hold buffers %d, area %.1f um2, %.2f%% of the cell area" \
    $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]]
  foreach line $lines { puts $summary $line }
  close $summary
  return [expr {$hold_area / $cell_area}]
}

# HOLD REPAIR WITH DELAY CELLS
# The platform keeps its fractional cells out of use, and with them the delay cells
# (HB1xp67 to HB4xp67). Hold repair then chose BUFx2, and an L2 fill input that needed
# 60 ps at FF took six of them, 44 to 95 ps each at SS over their wires (run G, setup
# -51.3 ps after global route). On run G's database, hold repair at FF with the delay
# cells allowed chose HB4xp67 and added 4,304 cells (3.04% of the cell area) against
# 6,766 BUFx2 (3.40%), and left the L2 fill inputs 189 ps of setup slack at SS against
# 74 ps; after the SS stage the setup miss was -10.6 ps against -2.6 ps. They are
# allowed only in the func-mode hold repair before routing (flow/hold_repair.tcl), where
# the SS stage's setup repair follows. After global route nothing at SS follows hold repair, and on run I's global
# route, hold repair at FF with routed estimates left setup at -105.5 ps at SS with delay
# cells (HB4xp67 at up to 113 ps each at SS on the snp_valid paths) against -24.3 ps with
# BUFx2.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
proc repair_hold { args } {
  unset_dont_use [get_lib_cells $::hold_cells]
  repair_timing -hold {*}$args
  set_dont_use [get_lib_cells $::hold_cells]
}
