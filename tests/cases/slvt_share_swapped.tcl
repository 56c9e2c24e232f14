#!/bin/sh
# Deliberate test bug: a copy of a database with every second RVT cell swapped to SLVT. \
CHECK_ARGS="$*" exec openroad -no_init -no_splash -exit "$0"

lassign $::env(CHECK_ARGS) source target
read_db $source
set db [ord::get_db]
set swapped 0
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_R$} $name _ASAP7_75t_SL twin]} continue
  if {[incr count] % 2} continue
  set master [$db findMaster $twin]
  if {$master ne "NULL" && [$inst swapMaster $master]} { incr swapped }
}
puts "$swapped RVT cells swapped to SLVT"
write_db $target
