# Global routing settings

# Estimate clock wires on M5, where the tree runs
set_wire_rc -clock -layer M5

# Keep signals on M2 to M7
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
