.. =============================================================================
.. r12_release_signoff.rst
.. Recorded sign-off and release run from a clean checkout
.. =============================================================================

==========================================================
Run 12: recorded sign-off and release run, release 1.0
==========================================================

1 What was run
==============

A clean checkout of commit ``b9cb3be`` with an empty build folder was taken
from synthesis to GDS and through the whole sign-off by ``make signoff
SIGNOFF_RECORD=1``: the sign-off command on ``signoff/mxu.toml`` with
``--record``, the shift workload's power and drop on
``signoff/mxu-shift.toml``, and the project's own checks. The release run
``signoff run signoff/mxu.toml --release`` followed on the same build, and
then ``make handoff``. The layout is the same as run 11's: the bump feed
points and the list of registers clocked apart came out unchanged, and every
figure below equals run 11's.

2 Verdicts
==========

The verdict lines of the three sign-off runs::

  SIGNOFF PASS mxu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PARTIAL mxu-shift (not signed off): 2 passed; ...   (power and ir only, both PASS)
  SIGNOFF PASS mxu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults   (--release)

The lock check has nothing to compare in a checkout that stands alone, and
passes in the working checkout (``signoff lock``). The record check became
applicable once the figures were recorded, and the release run judged it.

3 Figures
=========

The figures of the recorded run are compared with those of run 5 below.

=====================================  ==================  ==================
Figure                                 Run 5               Run 12
=====================================  ==================  ==================
Die                                    203.4 x 93.7 um     181.386 x 83.700 um
Die area                               19,058 um2          15,182 um2
Starting utilization                   41.3%               52.06%
Bumps per rail                         8 (35 um pattern)   4 (50 um checkerboard)
Placed cells                           35,951              31,459
Standard cell area                     5,006 um2           4,630 um2
Wire length                            292,507 um          272,799 um
Setup slack, func SS                   +37.3 ps            +55.8 ps
Setup slack, capture SS                +32.0 ps            +36.5 ps
Hold slack, worst                      +9.7 ps             +4.6 ps (capture FF)
Test-mode hold buffers                 2,598               545
Power, six-pass window                 55.2 mW             43.1 mW
Macro power                            36.3 mW             25.2 mW
Static drop, functional                1.40% (9.8 mV)      1.32% (9.27 mV)
Power, shift window                    9.7 mW              9.2 mW
Static drop, shift                     0.28% (1.9 mV)      0.27% (1.92 mV)
=====================================  ==================  ==================

The project's own checks passed on the routed database::

  PASS  outline        core 179.226 x 81.540 um, die 181.386 x 83.700 um (15182.0 um2), ...
  PASS  utilization    52.06% at the start (synthesized cells 3511.2 um2, macros 4096.4 um2, core 14614.1 um2), at least 52%
  PASS  pair_gap       8.000 um between the accumulator pairs, fixed at 8.000 um
  PASS  slvt           2.2% of 31459 cells (678), allowed 32%
  PASS  tap 3 at TT  638.5 ps against 600 ps, +6.4%, allowed 15%
  SCAN SHIFT PASS: 6400 bits through 16 chains      (TT, SS and FF tap delays)
  RESET X PASS: 286 output samples known            (RTL and netlist)
  PASS  insertion      tree means 250.3 249.1 255.3 247.6 253.9 ps, 7.6 ps apart, at most 15 ps at SS

4 Static drop
=============

The drop maps below come from the sign-off drop files of this run (``make
handoff``). On both rails the worst drop sits on the accumulator macros,
the densest load of the block at 4.4 mW each: 9.27 mV on VSS at row 3
(160.1, 68.5 um), 51 um from the VSS bump at (165.7, 16.9), and 8.65 mV on
VDD at row 0 (115.0, 68.5). The margin to the 2.4% limit (16.8 mV) is 7.5 mV,
so the M5 straps, the stacks and the accumulator places were left as they
are.

.. image:: images/r12_ir_func_VSS.png
   :width: 600
   :alt: VSS drop, functional six-pass workload, run 12

.. image:: images/r12_ir_shift_VSS.png
   :width: 600
   :alt: VSS drop, shift workload, run 12

5 Notes
=======

The second mutant draw ran on the same checkout (``--only mutants --seed
2``) and passed, 26 of 30 caught (at least 26) and 20 of 20 in control
logic. The default draw of the recorded run caught 29 of 30 and 19 of 20.

Power and drop rest on the macros' typical-only Liberty, with each macro
modelled at the larger of the specification's estimate and its Liberty
power, and are estimates. DRC ran on the windows that the sign-off command
draws. The shift variant ran only its power and drop, since every other
check equals the functional run.
