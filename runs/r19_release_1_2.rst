.. =============================================================================
.. r19_release_1_2.rst
.. Recorded sign-off of release 1.2 beside releases 1.0 and 1.1
.. =============================================================================

===================================================================
Run 19: sign-off of releases 1.0, 1.1 and 1.2, release 1.2 recorded
===================================================================

1 What was run
==============

A clean checkout of commit ``a6746b7`` with an empty build folder went
through ``make signoff SIGNOFF_RECORD_RECOVERY=1``. It built release 1.0
from synthesis to GDS, then the release 1.1 ECO on its routed database,
then the release 1.1 netlist through the release 1.2 flow, and ran the
sign-off command on both workloads and the own checks on each. Releases 1.0
and 1.1 were held to the figures recorded in run 15, and release 1.2 wrote
its figures with ``--record``. The whole run took 110 minutes. The release
run of ``signoff/mxu-recovery.toml`` and ``make recovery-handoff`` followed
on the same build.

The release 1.2 netlist of this build is the same file, byte for byte, as
that of the release candidate of run 18.

2 Verdicts
==========

The verdict lines of the sign-off runs::

  SIGNOFF PASS mxu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PARTIAL mxu-shift (not signed off): 2 passed; ...   (power and ir only, both PASS)
  SIGNOFF PASS mxu-drain-stall: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PARTIAL mxu-drain-stall-shift (not signed off): 2 passed; ...   (power and ir only, both PASS)
  SIGNOFF PASS mxu-recovery: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF PARTIAL mxu-recovery-shift (not signed off): 2 passed; ...   (power and ir only, both PASS)
  SIGNOFF PASS mxu-recovery: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults   (--release)
  SIGNOFF PASS mxu-recovery-shift: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record   (whole, --record)

``make signoff`` runs the shift configuration for power and drop only, as
for the earlier releases, and a partial run cannot judge its goals. The
shift power goal was judged by a whole run of ``signoff/mxu-recovery-shift.toml``
with ``--record`` on the same build, after the release run::

  pass power_mw: 8.6904 (at most 9.19)

The record check of releases 1.0 and 1.1 held every recorded figure to
within 2% of run 15 (``PASS record 20 of 20 items passed`` in both). The
frozen check and the goals of release 1.2::

  pass ports: 0 changes
  pass pins: 0 changes
  pass pin_order: 0 changes
  pass outline: 0 changes
  pass power_mw: 41.737 (at most 42)
  pass cell_area_um2: 4374.9 (at most 4450)
  pass hold_slack_ns: 0.004361 (at least 0.004)
  pass setup_slack_func_SS_ns: 0.054702 (at least 0.04)

The clocks check of release 1.2 at SS and FF::

  port_skew/func/SS/core_clk: 0.039474 ns (at most 0.0625), u_ring_in.data_group[2].data[2]$_DFF_P_/CLK at 0.2272, mean 0.2667; 0 of 1273 port registers over
  port_skew/func/FF/core_clk: 0.020025 ns (at most 0.0625), u_ring_in.data_group[4].data[0]$_DFF_P_/CLK at 0.1367, mean 0.1567; 0 of 1273 port registers over

The own checks passed on the release 1.2 layout::

  PASS  lengths        384 to 385 flops, spread 1, allowed 10
  PASS  groups         g0 24.9%, g1 24.3%, g2 24.3%, g3 26.6%, allowed 22 to 28%
  PASS  slvt           2.6% of 28583 cells (754), allowed 32%
  PASS  tap 3 at TT  640.4 ps against 600 ps, +6.7%, allowed 15%
  SCAN SHIFT PASS: 6416 bits through 16 chains          (TT, SS and FF)
  RESET X PASS: 286 output samples known                (patched RTL and 1.2 netlist)
  PASS  insertion      tree means 272.6 276.8 269.5 270.8 268.0 ps, 8.8 ps apart, at most 15 ps at SS
  PASS  ring input     clocked 33.2 to 41.0 ps ahead of the core_clk mean, at most 57.5 ps at SS
  PASS  ring input     clocked 16.3 to 20.9 ps ahead of the core_clk mean, at most 57.5 ps at FF
  PASS  macros group_0 clocked 40.2 ps ahead of the registers, at least 0 ps at FF
  HOLD CELLS PASS                                       (205, at most 600; ring inputs 28, at most 100)
  hold_cells_release_1_1: FAIL total 3425 hold cells, at most 600
  hold_cells_open_input: FAIL unclassified hold5130: net undriven_case_net in front of hold5130 has no driver

The last two lines are the bad inputs of the hold cell count, on which it
must fail.

3 Figures
=========

The table compares release 1.2 with release 1.1 (run 15).

=====================================  ==================  ==================
Figure                                 Release 1.1         Release 1.2
=====================================  ==================  ==================
Setup, func SS / capture SS            +55.7 / +36.3 ps    +54.7 / +27.8 ps
Hold, func FF / capture FF / shift FF  +6.3 / +6.3 / +6.3  +4.4 / +4.4 / +7.2
Placed standard cells                  31,570              28,583
Standard cell area                     4,645 um2           4,375 um2
Hold cells                             3,425 (280.2 um2)   205 (16.8 um2)
Input port buffers sized for hold      0                   613
Wire length                            273,687 um          268,185 um
Power, six-pass window                 43.10 mW            41.74 mW
Clock network power                    3.54 mW             3.10 mW
Static drop, functional                1.32% (9.27 mV)     1.31% (9.14 mV)
Power, shift window                    9.19 mW             8.69 mW
Static drop, shift                     0.27% (1.92 mV)     0.27% (1.90 mV)
Clock latency, shift SS                0.747 ns            0.768 ns
Port skew, worst                       15.8 ps (late)      40.2 ps (early)
Scan chains                            383 to 391          384 to 385
SLVT share                             not recorded        2.6%
DRC, router violations                 0, 0                0, 0
Mutants, default draw                  29 of 30, 20 of 20  29 of 30, 20 of 20
=====================================  ==================  ==================

The hold cells of release 1.2 by class are 76 on other ports (all on
``scan_out`` in shift, against the latest register near the mean), 53
between registers, 38 on scan chain links, 28 on the ring inputs, 10 on the
load stream inputs and none on macro inputs. The power by class in both
windows::

  Power by class of release 1.2, six-pass window: 41.74 mW
  macros                              10      23.871  57.2%
  clock network                      618       3.091   7.4%
  registers                         6171       7.802  18.7%
  combinational                    20976       5.504  13.2%
  hold cells                         205       0.018   0.0%
  port buffers sized for hold        613       0.146   0.3%
  leakage                                      1.305   3.1%
  Power by class of release 1.2, shift window: 8.69 mW
  clock network                      618       1.143  13.2%
  registers                         6171       3.484  40.1%
  combinational                    20976       2.713  31.2%
  hold cells                         205       0.021   0.2%
  leakage                                      1.304  15.0%

The layout picture of release 1.2 is ``images/r19_layout.png``.

4 Hand-off
==========

``make recovery-handoff`` wrote the views of the release 1.2 layout in three
minutes and compared its abstract with that of release 1.0::

  LEF compared: size 181.386 BY 83.7, 1300 pins, 1358 pin shapes
  LEF COMPARE PASS
  lef_pin_case: FAIL pin core_clk: ...   (the check case, a widened core_clk shape)
  Chains: 16 in the layout, 6152 scan flops, 15 lockup latches, 4 retimed scan enables, 0 differences from the description
  Model check func SS: 1295 ports compared, 1243 timed flat, worst difference 0.69 ps (ring_out_data[298] setup)
  Model check shift SS: 1297 ports compared, 34 timed flat, worst difference 1.55 ps (scan_out[5] setup)
  Model check capture SS: 1297 ports compared, 1276 timed flat, worst difference 1.06 ps (scan_out[2] setup)
  VSS functional six-pass: worst drop 9.14 mV (1.31% of 0.70 V), within the limit of 16.8 mV (2.4%), sign-off
  VDD scan shift: worst drop 1.90 mV (0.27% of 0.70 V), within the limit of 16.8 mV (2.4%), sign-off

Every check case of the hand-off failed as it must (missing arc, pin
layer, chain length, SPEF net, drop map of another layout). The drop maps
of the release 1.2 sign-off files are ``images/r19_ir_func_VSS.png`` and
``images/r19_ir_shift_VDD.png``.

5 Not checked
=============

The DRC deck ran on the windows that the sign-off command draws, as for
the earlier releases. The lock check has nothing to compare in a checkout
that stands alone. The shift workload's goal is judged only by the whole
run of the shift configuration, which ``make signoff`` does not start. The
make rules of
release 1.1 build its ECO layout a second time inside its own checks, as
in run 15; the flow repeats exactly, and the record check held the result
to run 15's figures.
