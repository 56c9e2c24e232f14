#!/bin/sh
# OpenROAD takes no script arguments, so they travel in the environment. \
CHECK_ARGS="$*" exec openroad -no_init -no_splash -threads 4 -exit "$0"

# TARGET
set skew_limit_ps 80.0

set script [file normalize [info script]]
lassign $::env(CHECK_ARGS) database spef
set database [file normalize $database]
if {$spef ne ""} { set spef [file normalize $spef] }
cd [file dirname [file dirname $script]]

# CORNERS
# Each corner is timed in an OpenROAD session of its own, because latencies mix when
# several corners are loaded in one. A session exits 0 when its corner passes and 3 when
# it misses. Anything else, a Tcl error included, means the corner was not measured.
if {![info exists ::env(CHECK_CORNER)]} {
  if {[llength $::env(CHECK_ARGS)] ni {1 2}} {
    puts "usage: checks/clock_skew.tcl DATABASE \[SPEF\]"
    puts "FAIL clock_skew: no database given"
    exit 2
  }
  set status 0
  foreach corner {slow fast} {
    set ::env(CHECK_CORNER) $corner
    if {[catch {exec openroad -no_init -no_splash -threads 4 -exit $script >@ stdout 2>@ stderr}]} {
      if {[lindex $::errorCode 0] ne "CHILDSTATUS" || [lindex $::errorCode 2] != 3} {
        puts "FAIL clock_skew: the $corner corner could not be measured"
        exit 2
      }
      set status 1
    }
  }
  puts [expr {$status ? "FAIL clock_skew" : "PASS clock_skew"}]
  exit $status
}

set corner $::env(CHECK_CORNER)
proc cannot_run { text } {
  puts "FAIL clock_skew: $text"
  exit 2
}
proc ps { seconds } {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# LIBRARIES
set corner_tag [dict get {slow SS fast FF} $corner]
suppress_message STA 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set lib [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_${date}.lib*]
    if {[llength $lib] != 1} { cannot_run "no $group $vt library for $corner_tag" }
    read_liberty $lib
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

if {![file isfile $database]} { cannot_run "database $database not found" }
read_db $database
set block [ord::get_db_block]

# CLOCK TREE
# Buffers and inverters reached from the clk port, through the clock gates.
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} { cannot_run "no clk port" }
set buffers 0
set direct 0
set nets [list [$clock_port getNet]]
set seen {}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $seen $net]} continue
  dict set seen $net 1
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getIoType] ne "INPUT"} continue
    set master [[$term getInst] getMaster]
    set name [$master getName]
    if {[regexp {^(BUF|INV|HB|ICG)} $name]} {
      if {![string match ICG* $name]} { incr buffers }
      foreach output [[$term getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    } elseif {$net eq [$clock_port getNet]} {
      incr direct
    }
  }
}
if {$buffers == 0} {
  cannot_run "no clock tree in [file tail $database]: clk reaches $direct clock pins directly and no clock buffer"
}

# CONSTRAINTS AND PARASITICS
set clock_tree_built 1
read_sdc constraints/sylvanite_sb_func.sdc
set_propagated_clock [all_clocks]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef ne ""} {
  if {![file isfile $spef]} { cannot_run "parasitics $spef not found" }
  read_spef $spef
  set parasitics "from [file tail $spef]"
} elseif {$routed} {
  file mkdir build/checks/clock_skew
  set extracted build/checks/clock_skew/[file rootname [file tail $database]]_$corner.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $extracted
  read_spef $extracted
  set parasitics "extracted from the routing by OpenRCX"
} else {
  # Clock wires are estimated on the flow's clock layer, as the flow does after the tree.
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  source flow/settings.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock wires on $clock_wire_layer"
}
sta::find_timing_cmd 1
puts "$corner corner ($corner_tag), [file tail $database], parasitics $parasitics, $buffers clock buffers and inverters"

# REGISTER ARRIVALS
# The late arrival of the rising clk edge at every flop of the core domain, on the free
# branch and behind the clock gates. Registers on axil_clk and the macros are left out.
set axil_pins {}
foreach pin [all_registers -clock axil_clk -edge_triggered -clock_pins] { dict set axil_pins $pin 1 }
set register_pins {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {![dict exists $axil_pins $pin] && ![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    lappend register_pins $pin
  }
}
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set macro_masters [[$inst getMaster] getName] 1 }
}
set macro_pins {}
foreach master [dict keys $macro_masters] {
  foreach pin [get_pins -of_objects [get_cells * -filter "ref_name==$master"] -filter "direction==input"] {
    if {[sta::is_clock $pin]} { lappend macro_pins $pin }
  }
}

proc rising_arrival { pin } {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || ![regexp {\s(\S+) \^ \(clock prop} [$path tag] -> clock] || $clock ne "clk"} {
    return ""
  }
  return [$path arrival]
}

set arrivals {}
set macro_arrivals {}
set unparsed {}
foreach pin $register_pins {
  set arrival [rising_arrival $pin]
  if {$arrival eq ""} { lappend unparsed [get_full_name $pin] } else { dict set arrivals $pin $arrival }
}
foreach pin $macro_pins {
  set arrival [rising_arrival $pin]
  if {$arrival eq ""} { lappend unparsed [get_full_name $pin] } else { dict set macro_arrivals $pin $arrival }
}
if {[llength $unparsed]} {
  cannot_run "[llength $unparsed] clock pins without a propagated rising clk arrival: [lrange $unparsed 0 4]"
}
if {[dict size $arrivals] == 0} { cannot_run "no register clock pins on clk" }

set pins [lsort -real -stride 2 -index 1 $arrivals]
lassign [lrange $pins 0 1] early_pin early
lassign [lrange $pins end-1 end] late_pin late
set spread [expr {$late - $early}]
puts "registers counted: [dict size $arrivals] flops on clk and its gated branches; left out:\
  [dict size $axil_pins] axil_clk flops, [llength $macro_pins] macro clock pins, the clock gates themselves"
puts "$corner max [ps $late] ps at [get_full_name $late_pin]"
puts "$corner min [ps $early] ps at [get_full_name $early_pin]"
set failures 0
if {$spread * 1e12 <= $skew_limit_ps} {
  puts "PASS $corner register skew: spread [ps $spread] ps, limit $skew_limit_ps ps"
} else {
  puts "FAIL $corner register skew: spread [ps $spread] ps, limit $skew_limit_ps ps"
  incr failures
}

# MACROS AGAINST THEIR FEEDING REGISTERS
foreach {pin arrival} $macro_arrivals {
  set inst [$pin instance]
  set inputs {}
  foreach input [get_pins -of_objects $inst -filter "direction==input"] {
    if {![sta::is_clock $input]} { lappend inputs $input }
  }
  set feeders {}
  foreach start [get_fanin -to $inputs -flat -startpoints_only] {
    if {[dict exists $arrivals $start]} { lappend feeders [dict get $arrivals $start] }
  }
  if {[llength $feeders] == 0} {
    puts "FAIL $corner macro [get_full_name $pin]: no feeding register found"
    incr failures
    continue
  }
  set low [tcl::mathfunc::min {*}$feeders]
  set high [tcl::mathfunc::max {*}$feeders]
  set offset [expr {max(abs($arrival - $low), abs($arrival - $high))}]
  set verdict [expr {$offset * 1e12 <= $skew_limit_ps ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr failures }
  puts "$verdict $corner macro [get_full_name $pin]: [ps $arrival] ps, [llength $feeders] feeding flops\
    [ps $low] to [ps $high] ps, largest offset [ps $offset] ps, limit $skew_limit_ps ps"
}
exit [expr {$failures > 0 ? 3 : 0}]
