.. =============================================================================
.. r04_first_signoff.rst
.. First whole sign-off run of the routed layout
.. =============================================================================

=====================================
Run 4: first whole sign-off, mxu
=====================================

1 What was run
==============

The layout of commit ``896a90b`` (flow WNS +57.7 ps, hold met, no overflow,
no router violations, 1,919 test-mode hold buffers from the ECO stage) went
through the whole sign-off command with ``signoff/mxu.toml`` in the three
modes at SS, TT and FF. The shift workload's variant was started and stopped
before it ended (its power and drop are in run 5).

2 Results
=========

Every check that the command judges passed, except ``record``, which had no
row to compare with::

  PASS  slack        51 of 51 items passed
  PASS  clocks       15 of 15 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for mxu: run once with --record, and commit it
  SIGNOFF FAIL mxu (not signed off): 28 passed; failed: record

The main figures of the run are listed below.

==============================  ===============================
Figure                          Value
==============================  ===============================
Setup slack, func SS            +71.6 ps
Setup slack, capture SS         +33.5 ps
Setup slack, shift              0 ps (lockup latches borrow)
Hold slack, func SS / TT / FF   +35.8 / +22.3 / +12.1 ps
Hold slack, worst               +9.9 ps (capture, FF)
Port skew                       31 ps
Clock slew at TT                27 ps
Power, six-pass window          55.2 mW (36.3 mW macros)
Static drop at the bumps        1.40% (9.8 mV)
Placed cells                    35,916, 5,005 um2
Wire length                     292 mm, 0 router violations
Coverage                        100% lines, 100% branches
Mutants                         29 of 30, 19 of 20 control
==============================  ===============================

3 Notes
=======

The drop and power rest on the macros' typical-only Liberty and the macro
powers of the specification, so they are estimates. DRC ran on 42 of the
die's 210 windows, as the command draws them. The equivalence of RTL and
netlist rests on random cycles for 53 of 19,992 compare points inside the
element multipliers. The next run rebuilt the layout with the supply fix of
the scan stitch (commit after ``896a90b``) and recorded its figures.
