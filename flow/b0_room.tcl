# B0 ROOM ON AN A0 DATABASE
# What B0's constraints (hold uncertainty 10 ps in place of 5, max transition 100 ps on
# data paths in place of 150) find on an A0 routed database before any B0 change: the
# pins over their transition limit and the hold endpoints that miss, that is, those with
# less than 5 ps of hold slack under A0. One mode and one corner a session, since OpenSTA
# mixes corners in the generated axil_clk's latency. ROOM_DB is the database, ROOM_SPEF its
# parasitics (required), ROOM_MODE func or shift, ROOM_CORNER slow or fast; one line goes
# to ROOM_OUT. The B0 budget is 3% of A0's instances, added or resized.
foreach name {ROOM_DB ROOM_SPEF ROOM_MODE ROOM_CORNER ROOM_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "b0_room: $name is not set" }
}
foreach name {ROOM_DB ROOM_SPEF} {
  if {![file exists $::env($name)]} { error "b0_room: $::env($name) does not exist" }
}
# flow/corners.tcl loops over a variable named corner, so the session's own names differ.
set room_mode $::env(ROOM_MODE)
set room_corner $::env(ROOM_CORNER)
if {$room_mode ni {func shift}} { error "b0_room: unknown mode $room_mode" }
if {$room_corner ni {slow fast}} { error "b0_room: unknown corner $room_corner" }

set ::env(FLOW_SDC) constraints/sylvanite_sb_b0_$room_mode.sdc
set corner_names [list $room_corner]
source flow/settings.tcl
if {$room_mode eq "shift"} { source flow/shift_views.tcl }
source flow/corners.tcl
source flow/load_routed.tcl
lassign [load_routed_stage $::env(ROOM_DB) {read_spef $::env(ROOM_SPEF)}] picked

set instances 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    incr instances
  }
}
set slew [sta::max_slew_violation_count]
set hold [sta::endpoint_violation_count min]
# sta::worst_slack gives the time in the libraries' unit, ps.
set line [format "%s %s: %d pins over their transition limit, %d hold endpoints missing, hold WNS %.1f ps; %d instances without fill and taps, B0 budget %d (3%%), half of it %d; port budgets: %s" \
  $room_mode $room_corner $slew $hold [sta::worst_slack -min] $instances \
  [expr {int($instances * 0.03)}] [expr {int($instances * 0.015)}] $picked]
puts $line
set stream [open $::env(ROOM_OUT) w]
puts $stream $line
close $stream
