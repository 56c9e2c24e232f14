set route_input  11_eco_setup
set route_output 11_eco_route
source flow/eco_route.tcl
