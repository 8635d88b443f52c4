# =============================================================================
# pdn.tcl
# Power grid of mxu from rails to the M9 bump layer
# =============================================================================

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# M6 and M7 carry no straps, so the ring keeps its M6 tracks. The M5 straps
# climb to the M8 mesh through via stacks, whose M6 pads sit only under the
# M8 straps. The M5 straps are wide enough for two columns of cuts, which
# makes up for the rows that the stacks give up below.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch  5.400 -offset 0.300

# Each rail has a 2 um strap every 6 um on M8 and M9, the widest and closest
# that the kit allows. At a 10 um pitch the drop on VSS reached 2.44% at the
# east register files, which lie furthest from the VSS bumps.
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 1.000 -pitch  6.000 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing 1.000 -pitch  6.000 -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Default cut arrays above M6 break the via spacing rules of the kit, so the
# cut pitch is given for the stacks through V6 and for V8. A stack under a
# 2 um M8 strap would leave an M6 pad as tall as the strap, over the 0.64 um
# that M6 may be wide across its direction, so each stack keeps six rows.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Macro grids
# -----------------------------------------------------------------------------

# The macros bring their supply on horizontal M4 bars. M5 straps across them
# reach every bar and join the M8 mesh above. At a wider strap pitch the
# current of a register file crowds into few via stacks and its own drop
# doubles.
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0} -grid_over_boundary

add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 1.080 -offset 0.108

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
