source flow/settings.tcl
source flow/load.tcl
load_stage $::env(FLOW_DIR)/4_pins.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 rails, doubled on M2 as in the kit's own grid, an M5 and M6 mesh, M7 and M8 straps
# and the M9 straps that are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.56 -pitch 21.6 -offset 7.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.5 -pitch 21.6 -offset 2.1
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M6 reaches M8 through the M7 straps. A direct M5 to M8 stack left M6 pads as tall as
# the M8 strap, over M6's width limit. The stock via arrays break the V6 to V8 spacing
# rules, so the cuts get a wider pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The M5 stripes of the core grid run over every macro and land on its M4 supply pins.
define_pdn_grid -name macros -macro -voltage_domains CORE \
  -cells {fakeram_256x64 fakeregfile_64x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Every instance and every macro pin reaches the M9 straps.
check_power_grid -net VDD -error_file $::env(FLOW_DIR)/reports/pdn_vdd_unconnected.rpt
check_power_grid -net VSS -error_file $::env(FLOW_DIR)/reports/pdn_vss_unconnected.rpt

write_db $::env(FLOW_DIR)/5_pdn.odb
