source flow/settings.tcl
source flow/load.tcl
load_stage $::env(FLOW_DIR)/2_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]

# Macro origins sit on a 2.16 um grid, where the cell rows (0.27 um) and the M4 tracks
# of the macro pins (0.048 um) meet, and on the 0.054 um site grid across.
proc snap { value step } {
  return [expr {round($value / $step) * $step}]
}

# MACROS BY MASTER
set banks {}
set tags {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {$master eq "fakeram_256x64" && [regexp {gen_bank\[(\d+)\]} $name -> index]} {
    dict set banks $index $inst
  } elseif {$master eq "fakeregfile_64x64" && [regexp {gen_way\[(\d+)\]} $name -> index]} {
    dict set tags $index $inst
  }
}
if {[dict size $banks] != 8 || [dict size $tags] != 4} {
  error "found [dict size $banks] data banks and [dict size $tags] tag macros, expected 8 and 4"
}

# BANK ROW
# Bank b stands above port b. The even bank of each pair is mirrored, so that both pin
# edges face the channel between them.
set bank [$db findMaster fakeram_256x64]
set bank_width [expr {double([$bank getWidth]) / $dbu}]
set bank_height [expr {double([$bank getHeight]) / $dbu}]
set beside [expr {$core_y1 - $core_y0 - $bank_height - 2 * [lindex $macro_halo 1]}]
set bank_y [snap [expr {$core_y0 + [lindex $macro_halo 1] + $bank_south_share * $beside}] 2.16]
for {set pair 0} {$pair < 4} {incr pair} {
  set center [expr {$core_x0 + $core_width * (2 * $pair + 1) / 8.0}]
  set west [snap [expr {$center - $bank_channel / 2 - $bank_width}] 0.054]
  set east [snap [expr {$center + $bank_channel / 2}] 0.054]
  place_macro -macro_name [[dict get $banks [expr {2 * $pair}]] getName] \
    -location [list $west $bank_y] -orientation MY
  place_macro -macro_name [[dict get $banks [expr {2 * $pair + 1}]] getName] \
    -location [list $east $bank_y] -orientation R0
}

# TAG PAIRS
# Two mirrored pairs of tag macros stand under the snoop pins, their pins facing a channel.
# The pairs stand back to back at the east edge, one halo apart, so that no row piece too
# short for its taps remains between or beside them.
set tag [$db findMaster fakeregfile_64x64]
set tag_width [expr {double([$tag getWidth]) / $dbu}]
set tag_height [expr {double([$tag getHeight]) / $dbu}]
set tag_y [expr {floor(($core_y1 - $tag_top_gap - $tag_height) / 2.16) * 2.16}]
set halo_x [lindex $macro_halo 0]
set tag_pair_width [expr {2 * $tag_width + $tag_channel}]
foreach pair {0 1} {
  set edge [expr {$core_x1 - $halo_x - (1 - $pair) * ($tag_pair_width + 2 * $halo_x)}]
  set west [snap [expr {$edge - $tag_pair_width}] 0.054]
  set east [snap [expr {$edge - $tag_width}] 0.054]
  place_macro -macro_name [[dict get $tags [expr {2 * $pair}]] getName] \
    -location [list $west $tag_y] -orientation MY
  place_macro -macro_name [[dict get $tags [expr {2 * $pair + 1}]] getName] \
    -location [list $east $tag_y] -orientation R0
}

foreach inst [concat [dict values $banks] [dict values $tags]] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-45s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# KEEP-OUTS AND TAPS
# Rows are cut a halo away from every macro, and row pieces shorter than row_min_width
# are dropped. Every remaining piece, the bank channels included, starts and ends with a tap.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1] \
  -row_min_width $row_min_width

write_db $::env(FLOW_DIR)/3_macros.odb
