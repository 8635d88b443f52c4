.. =============================================================================
.. r22_release_1_3.rst
.. Recorded sign-off of the 900 MHz grade beside releases 1.0 to 1.2
.. =============================================================================

======================================================================
Run 22: sign-off of releases 1.0 to 1.3, the 900 MHz grade recorded
======================================================================

1 What was run
==============

A clean checkout of commit ``e9853d9`` with an empty build folder went
through ``make signoff SIGNOFF_RECORD_GRADE=1 SIGNOFF_JOBS=8``. It built
release 1.0 from synthesis to GDS, the release 1.1 ECO on its routed
database, the release 1.1 netlist through the release 1.2 flow, and the
release 1.1 sources synthesized at 1.111 ns through the grade's flow, and
ran the sign-off command on both workloads and the own checks on each.
Releases 1.0, 1.1 and 1.2 were held to the figures recorded in runs 15 and
19, and the grade wrote its figures with ``--record``. The whole run took
175 minutes, beside a dry run of the continuous integration and the grade's hand-off of the candidate build. The release run of ``signoff/mxu-900.toml``, a whole
run of ``signoff/mxu-900-shift.toml`` and ``make grade-handoff`` followed on
the same build.

The grade's routed netlist of this build is the same file, byte for byte,
as that of layout b of run 21.

2 Verdicts
==========

The verdict lines of the sign-off runs::

  SIGNOFF PASS mxu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PARTIAL mxu-shift (not signed off): 2 passed; ...   (power and ir only, both PASS)
  SIGNOFF PASS mxu-drain-stall: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PARTIAL mxu-drain-stall-shift (not signed off): 2 passed; ...   (power and ir only, both PASS)
  SIGNOFF PASS mxu-recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PARTIAL mxu-recovery-shift (not signed off): 2 passed; ...   (power and ir only, both PASS)
  SIGNOFF PASS mxu-900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PARTIAL mxu-900-shift (not signed off): 2 passed; ...   (power and ir only, both PASS)
  SIGNOFF PASS mxu-900: 30 passed; not applicable: antenna, rebuilt, levels, faults   (--release)
  SIGNOFF PASS mxu-900-shift: 29 passed; not applicable: antenna, rebuilt, levels, faults, record   (whole, --record)

The last two lines are the release run of the grade, which compared its
figures with the row just recorded, and a whole run of the shift
configuration with ``--record``, which judged the shift power goal. The
lock check passed in every configuration, where in run 19 it had nothing to
compare, which is the one check more than in run 19. The
record check held releases 1.0, 1.1 and 1.2 to their recorded figures
(``PASS record 20 of 20 items passed`` in each). The frozen check and the
goals of the grade::

  pass ports: 0 changes
  pass pins: 0 changes
  pass pin_order: 0 changes
  pass outline: 0 changes
  pass power_mw: 46.991 (at most 48.5)
  pass cell_area_um2: 4450.8 (at most 4600)
  pass hold_slack_ns: 0.00596 (at least 0.004)
  pass setup_slack_func_SS_ns: 0.038838 (at least 0.025)
  pass power_mw: 8.8732 (at most 9.19)          (whole run of mxu-900-shift)

The clocks check of the grade judges the port registers within 5% of
1.111 ns::

  port_skew/func/SS/core_clk: 0.039704 ns (at most 0.05555), u_ring_in.data_group[5].data[52]$_DFF_P_/CLK at 0.229, mean 0.2687; 0 of 1274 port registers over
  port_skew/func/FF/core_clk: 0.020223 ns (at most 0.05555), u_ring_in.data_group[5].data[58]$_DFF_P_/CLK at 0.1371, mean 0.1573; 0 of 1274 port registers over

The power workload ran ``core_clk`` at the grade's period
(``+period_ns=1.111`` in its command), and the shift workload's power check
states it too::

  period/core_clk: the workload test=shift runs core_clk at 1.112 ns, and the mode shift signs it off at 1.111 ns

The own checks passed on the grade layout::

  PASS  lengths        384 to 385 flops, spread 1, allowed 10
  PASS  groups         g0 24.9%, g1 24.3%, g2 24.3%, g3 26.6%, allowed 22 to 28%
  PASS  slvt           3.7% of 29325 cells (1071), allowed 32%
  PASS  tap 3 at TT  631.6 ps against 600 ps, +5.3%, allowed 15%
  SCAN SHIFT PASS: 6416 bits through 16 chains          (TT, SS and FF)
  RESET X PASS: 286 output samples known                (patched RTL and grade netlist)
  PASS  insertion      tree means 271.2 274.5 280.0 268.1 266.9 ps, 13.1 ps apart, at most 15 ps at SS
  PASS  ring input     clocked 29.0 to 41.9 ps ahead of the core_clk mean, at most 50.6 ps at SS
  PASS  ring input     clocked 12.3 to 22.2 ps ahead of the core_clk mean, at most 50.6 ps at FF
  PASS  macros group_0 clocked 39.1 ps ahead of the registers, at least 0 ps at FF
  HOLD CELLS PASS                                       (259, at most 600; ring inputs 3, at most 100)
  ring_register_early: FAIL  ring input     clocked 29.0 to 79.1 ps ahead of the core_clk mean, at most 50.6 ps at SS
  hold_cells_open_input: FAIL unclassified hold5016: net undriven_case_net in front of hold5016 has no driver
  hold_table_cut: FAIL build/checks-grade900/cases/hold_table_cut.txt: no verdict line

The last three lines are the bad inputs of the clock tree check, the hold
cell count and the list of hold cells beside the sized port buffers, on
which each must fail. The first is a copy of the grade layout with one ring
register moved ahead of its clock gate and leaf buffer.

3 Figures
=========

The table compares the grade with release 1.2 (run 19). Setup slack is at
each release's own period.

=====================================  ==================  ==================
Figure                                 Release 1.2         Release 1.3
=====================================  ==================  ==================
Clock, ``core_clk``                    1.25 ns             1.111 ns
Setup, func SS / capture SS            +54.7 / +27.8 ps    +38.8 / +49.0 ps
Hold, func FF / capture FF / shift FF  +4.4 / +4.4 / +7.2  +6.0 / +6.0 / +8.5
Synthesized standard cells             24,346              24,596
Placed standard cells                  28,583              29,325
Standard cell area                     4,375 um2           4,451 um2
SLVT / LVT share                       2.6% / 8.8%         3.7% / 11.7%
Hold cells                             205 (16.8 um2)      259 (21.5 um2)
Input port buffers sized for hold      613                 608
Wire length                            268,185 um          270,610 um
Power, six-pass window                 41.74 mW            46.99 mW
Clock network power                    3.09 mW             3.54 mW
Static drop, functional                1.31% (9.14 mV)     1.46% (10.25 mV)
Power, shift window                    8.69 mW             8.87 mW
Static drop, shift                     0.27% (1.90 mV)     0.30% (2.12 mV)
Clock latency, shift SS                0.768 ns            0.764 ns
Port skew, worst                       40.2 ps (early)     40.8 ps (early, capture SS)
Scan chains                            384 to 385          384 to 385
DRC, router violations                 0, 0                0, 0
Mutants, default draw                  29 of 30, 20 of 20  29 of 30, 20 of 20
=====================================  ==================  ==================

The worst setup path of the grade at SS runs from ``ring_in_valid`` to the
enable of a ring input clock gate
(``u_ring_in.data_group[5].u_clock_gate.u_icg/ENA``), the budget that the
review of run 20 named. The element stages, which failed by up to 102 ps
when the release 1.2 layout was timed at 1.111 ns, have +27.9 ps and more
by the layout tool's timer (``make grade-report``). The power by class in
both windows::

  Power by class of the grade, six-pass window: 46.99 mW
  macros                              10      26.838  57.1%
  clock network                      645       3.538   7.5%
  registers                         6171       8.764  18.7%
  combinational                    21642       6.323  13.5%
  hold cells                         259       0.056   0.1%
  port buffers sized for hold        608       0.163   0.3%
  leakage                                      1.309   2.8%
  Power by class of the grade, shift window: 8.87 mW
  clock network                      645       1.169  13.2%
  registers                         6171       3.539  39.9%
  combinational                    21642       2.798  31.5%
  hold cells                         259       0.033   0.4%
  leakage                                      1.307  14.7%

The layout picture of the grade is ``images/r22_layout.png``.

4 Hand-off
==========

``make grade-handoff`` wrote the views of the grade in eleven minutes, from
the grade's own constraints, and compared its abstract with that of
release 1.0::

  LEF compared: size 181.386 BY 83.7, 1300 pins, 1358 pin shapes
  LEF COMPARE PASS
  Chains: 16 in the layout, 6152 scan flops, 15 lockup latches, 4 retimed scan enables, 0 differences from the description
  Model check func SS: 1295 ports compared, 1243 timed flat, worst difference 2.42 ps (s_axil_wdata[7] hold)
  Model check func TT: 1295 ports compared, 1243 timed flat, worst difference 2.83 ps (s_axil_wdata[7] setup)
  Model check shift SS: 1297 ports compared, 34 timed flat, worst difference 1.35 ps (scan_out[4] setup)
  Model check capture TT: 1297 ports compared, 1276 timed flat, worst difference 2.87 ps (s_axil_wdata[7] setup)
  VSS functional six-pass: worst drop 10.25 mV (1.46% of 0.70 V), within the limit of 16.8 mV (2.4%), sign-off
  VDD scan shift: worst drop 2.12 mV (0.30% of 0.70 V), within the limit of 16.8 mV (2.4%), sign-off

The model check's worst difference of every mode and corner is 2.87 ps,
within its tolerance of 5 ps. The functional view's constraints state
``core_clk`` at 1111 ps and ``ctrl_clk`` at 2222 ps. Every check case of
the hand-off failed as it must (missing arc, pin layer, chain length, SPEF
net, drop map of another layout, widened ``core_clk`` shape). The drop maps
of the grade's sign-off files are ``images/r22_ir_func_VSS.png`` and
``images/r22_ir_shift_VDD.png``.

5 Not checked
=============

The DRC deck ran on the windows that the sign-off command draws, as for
the earlier releases. The shift workload's goal is judged only by the whole
run of the shift configuration, which ``make signoff`` does not start. The
second mutant draw (``--seed 2``) was not run on the grade. The macro paths
rest on the macros' typical-only Liberty views, and power and drop on the
specification's macro estimates scaled by 900/800, so all three are
estimates. The run used commit ``e9853d9``, in which the grade's own
sign-off target did not yet build the routed release 1.1 layout that its
frozen check reads (run 21). ``make signoff`` builds that layout first, so
the run was not affected. The grade's own target was then run alone from a
clean checkout of commit ``95d8990``, which has the prerequisite and the
grade's recorded row. Its build (``make grade-final`` and the other
prerequisites, 23 minutes) and ``make grade-signoff SIGNOFF_JOBS=12`` (43
minutes) gave::

  SIGNOFF PASS mxu-900: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PARTIAL mxu-900-shift (not signed off): 2 passed; ...   (power and ir only, both PASS)

with the frozen and record checks passing and every own check passing on
the grade layout. Its routed netlist is the same file as that of the
recorded run.
