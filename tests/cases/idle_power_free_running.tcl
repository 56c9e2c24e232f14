#!/bin/sh
# Deliberate test bug: a copy of a database with free-running flops on clk that toggle in every cycle. \
CHECK_ARGS="$*" exec openroad -no_init -no_splash -exit "$0"

lassign $::env(CHECK_ARGS) source target count
read_db $source
set block [ord::get_db_block]
set master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
set clock [[$block findBTerm clk] getNet]
for {set index 0} {$index < $count} {incr index} {
  set flop [odb::dbInst_create $block $master free_running_$index]
  set toggle [odb::dbNet_create $block free_running_$index]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm D] connect $toggle
  [$flop findITerm QN] connect $toggle
}
puts "$count free-running flops added on clk"
write_db $target
