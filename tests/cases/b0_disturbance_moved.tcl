#!/bin/sh
# Deliberate test bug: a copy of a database with one flop moved ten rows up. \
CHECK_ARGS="$*" exec openroad -no_init -no_splash -exit "$0"

lassign $::env(CHECK_ARGS) source target
read_db $source
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} break
}
lassign [$inst getLocation] x y
$inst setLocation $x [expr {$y + 10 * $row_height}]
puts "[$inst getName] moved from y = $y to [expr {$y + 10 * $row_height}]"
write_db $target
