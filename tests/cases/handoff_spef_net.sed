# =============================================================================
# handoff_spef_net.sed
# Parasitics whose s_axis_tvalid net names no net of the netlist
# =============================================================================

s/^\(\*[0-9]\+ \)s_axis_tvalid$/\1s_axis_tvalid_unknown/
