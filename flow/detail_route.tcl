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
# The router writes the database after each iteration into the snapshot folder, which
# holds the hash of the stage's inputs (STAGE_HASH, flow/flow.mk). A route stopped with
# its session starts again from its newest whole snapshot with the same hash: the router
# keeps the wires of a routed database, routes in its first three iterations only the
# nets that have none, and then repairs the violations. Each start runs the schedule from
# its first iteration again, so a snapshot from before iteration 2 is not resumed: its
# restart would lose the router's two passes that rip up and route again every net.
set snapshots $::env(FLOW_DIR)/11_drt_snapshots
set start $::env(FLOW_DIR)/10_hold.odb
set resumed ""
set hash_file $snapshots/hash
if {[file exists $hash_file] && [string trim [exec cat $hash_file]] eq $::env(STAGE_HASH)} {
  # Newest first. A snapshot cut short by a stop fails to load in a session of its own
  # and is deleted.
  set candidates [lsort -decreasing -command {apply {{a b} {
    expr {[file mtime $a] - [file mtime $b]}
  }}} [glob -nocomplain $snapshots/drt_iter*.odb $snapshots/resume.odb]]
  set candidates [lmap candidate $candidates {
    if {[regexp {drt_iter([01])\.odb$} $candidate]} continue
    set candidate
  }]
  foreach candidate $candidates {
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
    file rename -force $candidate $snapshots/resume.odb
    break
  }
  foreach old [glob -nocomplain $snapshots/drt_iter*.odb] { file delete $old }
  if {$resumed ne ""} { set start $snapshots/resume.odb }
}
if {$resumed eq ""} {
  file delete -force $snapshots
  file mkdir $snapshots
  set f [open $hash_file w]
  puts $f $::env(STAGE_HASH)
  close $f
  puts "detailed route: starting from 10_hold"
} else {
  puts "detailed route: resuming from the snapshot $resumed"
}

load_clocked_stage $start
if {$resumed eq "" && ![grt::have_routes]} { error "10_hold.odb holds no global routes" }

# DETAILED ROUTE
# It runs alone, on DRT_THREADS threads (flow/flow.mk).
set_thread_count $::env(DRT_THREADS)
detailed_route_debug -snapshot_dir $snapshots
set_debug_level DRT snapshot 1
detailed_route -output_drc $reports/11_drt_violations.rpt -drc_report_iter_step 10 \
  -droute_end_iter $drt_end_iter -verbose 1
set_debug_level DRT snapshot 0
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
if {$resumed ne ""} { lappend lines "resumed from the snapshot $resumed" }
write_summary 11_drt $lines
