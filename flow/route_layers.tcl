# ROUTING LAYERS AND THEIR DERATING
# Sourced by every stage that routes globally on the clocked design: global route, hold
# repair on routed wires, the A0 ECO and the B0 ECO, so that all of them see one capacity.
# Clock nets stay on M4 and above, near the M5 wire that the tree was built for.
# Detailed routing met most of its violations on M2 and M3 (end-of-line keep-out, spacing
# and shorts between the pins of neighbouring cells; runs, route_probe and route_split),
# while M5 to M7 were little used, so the lower layers are derated most. With 0.55 on M2
# and 0.45 on M3 (run of the cts_balance record), more wiring went to M4 and some clock
# nets took detours that cost up to 50 ps at SS.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
foreach {layer adjustment} {M2 0.45 M3 0.35 M4 0.15 M5 0.1 M6 0.1 M7 0.1} {
  set_global_routing_layer_adjustment $layer $adjustment
}
