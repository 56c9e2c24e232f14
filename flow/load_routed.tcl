# ROUTED DATABASE, PARASITICS FIRST
# The SDC counts the port budgets from the register clock pin nearest the mean arrival
# (at_mean_arrival), picked with the timing that the session has when it reads the SDC.
# Sign-off picks it with its extraction read, and the stages before the route pick it
# with none (flow/corners.tcl, load_clocked_stage). A session on a routed database reads
# its parasitics first, by the command that it names, and runs that command again after
# the SDC, whose output loads are timed wrongly until the parasitics are read again. It
# returns the reference pin of each clock, and the second command's result.
proc load_routed_stage { odb annotate } {
  read_db $odb
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  uplevel #0 $annotate
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_dont_use $::env(DONT_USE_CELLS)
  set_placement_padding -global -left $::cell_padding -right $::cell_padding
  set result [uplevel #0 $annotate]
  set picked {}
  foreach {key pin} [array get ::clock_arrival::chosen] {
    lappend picked "[lindex [split $key ,] 0] from [get_full_name $pin]"
  }
  return [list [join $picked {; }] $result]
}
