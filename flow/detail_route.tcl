set corner_names slow
source flow/settings.tcl
source flow/corners.tcl
set reports $::env(FLOW_DIR)/reports

# LAST ITERATION
# The router's schedule has 65 iterations. On run J's database the first eleven took it
# from 67,152 violations to 62 in about four hours at 12 threads, and the twelfth (its
# first "stubborn tiles" pass) reached only 20% of its windows in 15 minutes without
# removing one. The route stops after this iteration, and the violations left are the
# ECO's and the record's.
set drt_end_iter 10

# SNAPSHOTS
# The router writes the database after each iteration into the snapshot folder. A route
# stopped with its session starts again from its newest whole snapshot of iteration 2 or
# later, if the folder's key matches: the hash of 10_hold.odb, the router's thread count
# and the last iteration, which decide the route up to the snapshot (this script's other
# lines do not).
#
# A plain detailed_route from a snapshot is no resume. It runs the schedule from its first
# iteration, whose first three passes then route only the nets without wires, yet visit
# every clip, about 47 minutes each at 14 threads here; from run N's snapshot after
# iteration 2 it stopped in its third pass on DRT-1231 (a scan input without an access
# point) after running its pin access afresh. So a resume reads the access points that
# the database holds (-no_pin_access), and runs a pass at a time (flow/step_route.tcl):
# one pass that finds the violations, then the schedule's repair passes after the
# snapshot's iteration. That first pass counts far more violations than the snapshot's
# wires hold (49,769 against 14,157 on run N, 31,707 of them M1 spacing; drt::check_drc
# on a box of the snapshot agrees with the smaller figure), with or without a new pin
# access, and the repair passes judge those places again.
set snapshots $::env(FLOW_DIR)/11_drt_snapshots
set start $::env(FLOW_DIR)/10_hold.odb
set key "[lindex [exec sha256sum $start] 0] $::env(DRT_THREADS) $drt_end_iter"
set resumed ""
set resumed_iter -1
set key_file $snapshots/key
if {[file exists $key_file] && [string trim [exec cat $key_file]] eq $key} {
  # Newest iteration first. A snapshot cut short by a stop fails to load in a session of
  # its own and is deleted.
  set candidates {}
  foreach candidate [glob -nocomplain $snapshots/drt_iter*.odb $snapshots/resume_iter*.odb] {
    regexp {_iter(\d+)\.odb$} $candidate -> iteration
    if {$iteration >= 2} { lappend candidates [list $iteration $candidate] }
  }
  foreach pair [lsort -integer -decreasing -index 0 $candidates] {
    lassign $pair iteration candidate
    set probe $snapshots/probe.tcl
    set f [open $probe w]
    puts $f "read_db $candidate"
    close $f
    if {[catch {exec openroad -no_init -no_splash -threads 1 -exit $probe 2>@1} message]} {
      puts "snapshot $candidate does not load, deleted: [lindex [split $message \n] end]"
      file delete $candidate
      continue
    }
    set resumed [file tail $candidate]
    set resumed_iter $iteration
    file rename -force $candidate $snapshots/resume_iter$iteration.odb
    break
  }
  foreach old [glob -nocomplain $snapshots/drt_iter*.odb $snapshots/resume_iter*.odb] {
    if {$old ne "$snapshots/resume_iter$resumed_iter.odb"} { file delete $old }
  }
  if {$resumed ne ""} { set start $snapshots/resume_iter$resumed_iter.odb }
}
if {$resumed eq ""} {
  file delete -force $snapshots
  file mkdir $snapshots
  set f [open $key_file w]
  puts $f $key
  close $f
  puts "detailed route: starting from 10_hold"
} else {
  puts "detailed route: resuming from the snapshot $resumed (iteration $resumed_iter)"
}

load_clocked_stage $start
if {$resumed eq "" && ![grt::have_routes]} { error "10_hold.odb holds no global routes" }

# DETAILED ROUTE
# It runs alone, on DRT_THREADS threads (flow/flow.mk). A resumed route writes no
# snapshots, so a stop sends it back to the same one.
set_thread_count $::env(DRT_THREADS)
set resume_lines {}
if {$resumed eq ""} {
  detailed_route_debug -snapshot_dir $snapshots
  set_debug_level DRT snapshot 1
  detailed_route -output_drc $reports/11_drt_violations.rpt -drc_report_iter_step 10 \
    -droute_end_iter $drt_end_iter -verbose 1
  set_debug_level DRT snapshot 0
} else {
  source flow/step_route.tcl
  step_route $reports/11_drt_violations.rpt [expr {$resumed_iter + 1}] -no_pin_access
  set resume_lines $::step_route_lines
}
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/11_drt_antennas.rpt]
if {![design_is_routed]} { error "nets are left unrouted" }

# Extraction drops the router's patches from the database, so it is written first.
write_db $::env(FLOW_DIR)/11_drt.odb
file delete -force $snapshots

# TIMING AFTER DETAILED ROUTE
# SS here, FF in a session of its own that reads the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/11_drt.spef
read_spef $::env(FLOW_DIR)/11_drt.spef
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {fanout cap slew} > $reports/11_drt_setup.rpt
set lines [list "router violations: $violations" "antenna violations: $antennas"]
if {$resumed ne ""} {
  set lines [concat $lines [list "resumed from the snapshot $resumed"] $resume_lines]
}
write_summary 11_drt $lines
