# FLOORPLAN
set core_utilization 0.54  ;# cells and macros at synthesis over the core area
set core_aspect      1.5   ;# width over height
set core_margin_y    1.08  ;# die edge to core edge, 4 rows
set core_margin_x    1.62  ;# 30 sites, 1.5 times the rows' margin, so that die and core are both 3:2

# MACROS
set bank_channel     11.0  ;# between the pin edges of a bank pair
set bank_south_share 0.40  ;# rows south of the bank row, of all rows beside it
set tag_channel      8.0   ;# between the pin edges of a tag pair
set tag_top_gap      6.48  ;# core top to the tag macros, for the snoop pin registers
set macro_halo       {1.08 0.54}  ;# x, y keep-out around every macro
set row_min_width    5.724 ;# an M5 strap pitch and one VDD and VSS pair, so that every row piece meets both

# PINS
set pin_layer_vertical   M5
set pin_layer_horizontal M4
set l2_pin_span          {0.22 0.64}  ;# of the core width

# POWER GRID
set supply_pin_layer M9

# ROUTING
set min_routing_layer M2
set max_routing_layer M7

# SCAN
set scan_chains 16

# PLACEMENT
set place_density 0.62
set cell_padding  1     ;# sites each side in detailed placement, for pin access on M2
set tap_distance  25

# CLOCK TREE
set clock_buffer     BUFx12_ASAP7_75t_L
set clock_wire_layer M5

# TIMING REPAIR
set slew_margin     35    ;# percent under the SDC's max transition, which leaves B0's 100 ps met
set hold_margin     12    ;# ps beyond the SDC's hold uncertainty: routing and B0's 5 ps more
set hold_area_limit 0.05  ;# hold buffers, of the cell area
