# =============================================================================
# global_route.tcl
# Global routing settings of mxu
# =============================================================================

# With the platform's 25% reserve on every layer, the routes overflow by a
# track at the register file pin edges, where the pins of a facing pair leave
# into a 6 um channel, and on M6 over the macros, which is the only
# horizontal layer there and carries the ring. Every such edge still has free
# tracks. M2 and M3 keep most of the reserve for pin access, and M6, whose
# ring wires run straight across, keeps the least.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.15
