#!/bin/sh
# Deliberate test bug: a copy of a database in which placement buffers take hold repair's names. \
CHECK_ARGS="$*" exec openroad -no_init -no_splash -exit "$0"

lassign $::env(CHECK_ARGS) source target share
read_db $source
set block [ord::get_db_block]
set cell_area 0
set buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  incr cell_area [$master getArea]
  if {[string match BUF* [$master getName]]} { lappend buffers $inst }
}
set renamed_area 0
set count 0
foreach inst $buffers {
  if {$renamed_area >= $share * $cell_area} break
  $inst rename hold[incr count]
  incr renamed_area [[$inst getMaster] getArea]
}
puts "$count buffers renamed hold1 to hold$count"
write_db $target
