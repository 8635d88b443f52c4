.. =============================================================================
.. r15_release_1_1.rst
.. Recorded sign-off of both releases and release runs
.. =============================================================================

===============================================================
Run 15: recorded sign-off of releases 1.0 and 1.1, release runs
===============================================================

1 What was run
==============

A clean checkout of commit ``094e7e4`` with an empty build folder went
through ``make signoff SIGNOFF_RECORD=1``. It built release 1.0 from
synthesis to GDS and ran its sign-off on both workloads and the own checks,
then built the release 1.1 ECO on the routed 1.0 database (synthesis of the
patched copy, logic change, edit, routing, timing repair and final steps)
and ran the same on it. Both functional runs wrote their figures with
``--record``. The release runs of both configurations followed on the same
build, one at a time, and then ``make handoff`` and ``make eco-handoff``.
The whole ``make signoff`` took 70 minutes on this machine.

The release 1.0 layout is the same as that of run 12, and its recorded
figures came out unchanged. The release 1.1 layout is the same as that of
run 14.

2 Verdicts
==========

The verdict lines of the sign-off runs::

  SIGNOFF PASS mxu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PARTIAL mxu-shift (not signed off): 2 passed; ...   (power and ir only, both PASS)
  SIGNOFF PASS mxu-drain-stall: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF PARTIAL mxu-drain-stall-shift (not signed off): 2 passed; ...   (power and ir only, both PASS)
  SIGNOFF PASS mxu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults   (--release)
  SIGNOFF PASS mxu-drain-stall: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults   (--release)

The frozen check of release 1.1 and its targets::

  PASS  frozen       7 of 7 items passed
        note: placement: frozen.except allows 7 changes
        note: clock_tree: frozen.except allows 18 changes
        pass cells_added: 118 (at most 500)
        pass cells_moved: 0 (at most 0)
        pass nets_rerouted: 260 (at most 1000)

The own checks passed on both layouts: floorplan, scan, layer and SLVT,
taps, the scan shift simulation through every chain at TT, SS and FF, the
four-state reset check of RTL and netlist, and the clock trees at the three
corners. On the release 1.1 layout::

  PASS  lengths        383 to 391 flops, spread 8, allowed 10
  PASS  groups         g0 24.9%, g1 24.3%, g2 24.3%, g3 26.6%, allowed 22 to 28%
  SCAN SHIFT PASS: 6512 bits through 16 chains
  RESET X PASS: 286 output samples known
  PASS  insertion      tree means 251.0 249.2 255.4 247.6 254.0 ps, 7.7 ps apart, at most 15 ps at SS

3 Figures
=========

The sign-off figures of both releases are compared below. Slack is in ps.

=====================================  ==================  ==================
Figure                                 Release 1.0         Release 1.1
=====================================  ==================  ==================
Setup, func SS / FF                    +55.8 / +376.2      +55.7 / +376.2
Setup, shift SS / FF                   0.0 / 0.0           0.0 / 0.0
Setup, capture SS / FF                 +36.5 / +134.8      +36.3 / +136.1
Hold, func SS / FF                     +23.0 / +7.6        +23.0 / +6.3
Hold, capture SS / FF                  +17.4 / +4.6        +19.1 / +6.3
Synthesized standard cells             24,344              24,346
Cells added / removed / moved          n/a                 118 / 7 / 0
Nets rerouted                          n/a                 260
Hold buffers added by the ECO          n/a                 12
Standard cell area                     4,630 um2           4,645 um2
Wire length                            272,799 um          273,687 um
Timed endpoints                        37,355              37,460
Power, six-pass window                 43.07 mW            43.10 mW
Static drop, functional (VSS)          1.32% (9.27 mV)     1.32% (9.27 mV)
Power, shift window                    9.16 mW             9.19 mW
Static drop, shift (VDD)               0.27% (1.92 mV)     0.27% (1.92 mV)
Scan flops / chain lengths             6,134 / 383-384     6,152 / 383-391
Mutants, default draw                  29 of 30, 20 of 20  29 of 30, 20 of 20
Mutants, ``--seed 2``                  27 of 30, 20 of 20  27 of 30, 20 of 20
=====================================  ==================  ==================

The patched synthesis counts 24,356 instances (24,346 standard cells and
the ten macros), two more than release 1.0, although the logic change adds
106 cells to the layout. Synthesis restructures logic away from the change,
and the ECO copies only the new cones. The second mutant draws ran on the
same bench outside run 15 (``signoff run ... --only mutants --seed 2``).

The layout picture of release 1.1 is ``images/r15_layout.png``. At this
scale it cannot be told from that of release 1.0.

4 Hand-off
==========

``make handoff`` rebuilt the views of release 1.0 with the same read-back
and model check figures as run 12. ``make eco-handoff`` wrote the views of
the release 1.1 layout and compared its abstract with that of release 1.0::

  LEF compared: size 181.386 BY 83.7, 1300 pins, 1358 pin shapes
  LEF COMPARE PASS
  Chains: 16 in the layout, 6152 scan flops, 15 lockup latches, 4 retimed scan enables, 0 differences from the description
  Model check func SS: 1295 ports compared, 1243 timed flat, worst difference 2.75 ps (s_axil_araddr[0] setup)
  Model check capture SS: 1297 ports compared, 1276 timed flat, worst difference 2.87 ps (s_axil_araddr[0] setup)
  VSS functional six-pass: worst drop 9.27 mV (1.32% of 0.70 V), within the limit of 16.8 mV (2.4%), sign-off
  VDD scan shift: worst drop 1.92 mV (0.27% of 0.70 V), within the limit of 16.8 mV (2.4%), sign-off

The model check differs more at ``s_axil_araddr[0]`` than in release 1.0
(2.87 against 0.92 ps at SS), within the 5 ps tolerance. That input now
also feeds the new read decode of EVENTS and IRQ_ENABLE bit 4. The drop
maps of the release 1.1 sign-off files are ``images/r15_ir_func_VSS.png``
and ``images/r15_ir_shift_VDD.png``.

The first hand-off of the ECO layout stopped at its drop maps: the
functional run records the DEF of the start layout beside its own, and the
map script took that as a run on two layouts. The map of an ECO layout now
names its start layout, which is set aside where a run recorded it. The
hand-off of the ECO layout ran on the build of run 15 with that fix (commit
``b490ce3``), which changes no view. The 1.0 hand-off ran before it.

5 Not checked
=============

The DRC deck ran on the windows that the sign-off command draws, as for
release 1.0. The lock check has nothing to compare in a checkout that stands
alone.
