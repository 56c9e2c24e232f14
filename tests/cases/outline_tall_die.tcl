#!/bin/sh
# Deliberate test bug: a copy of a database whose die is made 4:3 by raising its top edge. \
CHECK_ARGS="$*" exec openroad -no_init -no_splash -exit "$0"

lassign $::env(CHECK_ARGS) source target
read_db $source
set block [ord::get_db_block]
set die [$block getDieArea]
set height [expr {round([$die dx] * 3.0 / 4.0)}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $height}]]
puts "die height [$die dy] -> $height database units"
write_db $target
