# =============================================================================
# mode_change_retime_rising.sed
# Group 3 scan enable retimed on the rising tap edge
# =============================================================================

/ \\u_clocks\.scan_en_retimed\[3\]/s/DFFLQN\(x[0-9p]*\)_ASAP7_75t_R /DFFHQN\1_ASAP7_75t_R /
