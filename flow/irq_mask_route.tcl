# =============================================================================
# irq_mask_route.tcl
# Routing of the metal revision, release 1.4.1
# =============================================================================

# Only the nets whose wires the edit took up are routed; every other net
# keeps its wires, and the fill stays where it is, since the base layers
# must not change. The global routes keep to the signal layers up to
# ECO_TOP_LAYER, so the detailed routes leave the masks above it as they
# are. Global routing of the untouched nets may overflow there, which does
# not matter, since their wires stay.
read_db $::env(ECO_INPUT)

# The layer limit is stored in the database, so the release's own limit
# goes back once the new routes are drawn.
set block [ord::get_db_block]
set min_layer [$block getMinRoutingLayer]
set max_layer [$block getMaxRoutingLayer]

source $::env(MXU_FLOW)/global_route.tcl
set_routing_layers -signal M2-$::env(ECO_TOP_LAYER)
global_route -allow_congestion -congestion_report_file $::env(ECO_REPORTS)/irq_mask_congestion.rpt
detailed_route -output_drc $::env(ECO_REPORTS)/irq_mask_route_drc.rpt -verbose 1

$block setMinRoutingLayer $min_layer
$block setMaxRoutingLayer $max_layer
puts "Routing layer limit of the database: [$block getMinRoutingLayer] to [$block getMaxRoutingLayer]"

write_db $::env(ECO_OUTPUT)
