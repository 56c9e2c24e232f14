# FLOORPLAN
set core_utilization 0.60  ;# wrong: the target is 0.54
set core_aspect      1.5
set core_margin      2.16

# MACROS
set bank_channel     6.0   ;# wrong: too narrow for the pin channel
set bank_south_share 0.40
set tag_channel      8.0
set tag_top_gap      6.48
set macro_halo       {3.0 3.0}  ;# wider than the rows were cut for
set row_min_width    2.16

# PINS
set pin_layer_vertical   M5
set pin_layer_horizontal M4
set l2_pin_span          {0.22 0.64}

# POWER GRID
set supply_pin_layer M9

# ROUTING
set min_routing_layer M2
set max_routing_layer M8   ;# wrong: signals stay on M1 to M7

# SCAN
set scan_chains 12         ;# wrong: the target is 16

# PLACEMENT
set place_density 0.62
set tap_distance  25
