# =============================================================================
# spares_detail_place.tcl
# Port buffers before detailed placement, release 1.4
# =============================================================================

source $::env(MXU_FLOW_DIR)/detail_place.tcl
source $::env(MXU_FLOW_DIR)/spare_ports.tcl
puts "Spare port buffers changed: [llength [spare_port_masters]]"
