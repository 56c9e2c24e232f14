# SHIFT-MODE CLOCK GATE VIEWS
# In shift, scan_en and test_mode hold SE of every clock gate at 1. OpenSTA then disables
# the gate's plain CLK to GCLK arc by that constant and keeps only the fall arc whose
# condition holds, so no rising edge reaches a gated register: its hold and its clock
# arrival go untimed, and the port budgets count from the mean of the few ungated
# registers. A shift session therefore reads copies of the SEQ views in which that fall
# arc has no condition, so that the gates pass the clock as sign-off times them. It must
# be sourced before flow/corners.tcl.
set seq_lib_dir $::env(FLOW_DIR)/shift_liberty
file mkdir $seq_lib_dir
foreach source [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_*_nldm_*.lib] {
  set in [open $source]
  set lines [split [read $in] "\n"]
  close $in

  set kept {}
  set dropped 0
  set previous ""
  foreach line $lines {
    if {[string trim $line] eq {when : "(ENA) + (!ENA * SE)";}
        && [string trim $previous] eq {timing_type : combinational_fall;}} {
      incr dropped
      continue
    }
    lappend kept $line
    if {[string trim $line] ne ""} { set previous $line }
  }

  set gates [llength [regexp -all -inline {cell \(ICG} [join $lines "\n"]]]
  if {$dropped != $gates} {
    error "shift_views: [file tail $source] has $gates clock gates, but $dropped conditions were dropped"
  }
  set target $seq_lib_dir/[file tail $source]
  set out [open $target.tmp w]
  puts -nonewline $out [join $kept "\n"]
  close $out
  file rename -force $target.tmp $target
}
