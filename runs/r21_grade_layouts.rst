.. =============================================================================
.. r21_grade_layouts.rst
.. First layouts and sign-off runs of the 900 MHz grade
.. =============================================================================

=======================================================
Run 21: first layouts and sign-off of the 900 MHz grade
=======================================================

1 What was run
==============

The grade went from its synthesis of run 20 through its flow variant to a
routed and repaired database twice, and the sign-off command ran on each.
Both layouts share everything up to detailed routing, since the flow
repeats exactly at its fixed thread count. They differ in the steps after
routing and in the design description.

============================== ============================ ============================
Setting                        Layout a                     Layout b
============================== ============================ ============================
Routed hold margin             5 ps                         6 ps
Slew and capacitance repair    none after routing           in capture, after the port
                                                            buffers
Design description periods     1.25 / 2.5 ns (release 1.1)  1.111 / 2.222 ns
============================== ============================ ============================

2 Layout a
==========

The sign-off slack check passed all 51 items, with func setup at SS of
+41.7 ps and func hold at FF of +4.8 ps. The electrical check failed on one
net, ``_07387_``, the root of the group 0 scan enable behind its inverter
(``_26448_``, INVx1), with a slew of 0.364 ns. The net switches in capture alone. The layout tool gives a net that case
analysis holds no transition, so the repair in func, which holds
``scan_en``, never saw it. Timed in capture, the layout tool read 379.7 ps
there. The design-rule repair now runs once more after the port buffers,
in capture (``grade_eco_design.tcl``), with 10% margins on slew and
capacitance.

The layout tool's last report after the ECO steps showed one ring input at
+3.9 ps in capture at FF, under the 4 ps goal, because the last routing
moved it after the 5 ps repair. The routed margin went to 6 ps.

The bench and the power workload of layout a ran ``core_clk`` at 1.25 ns,
because the grade still used the design description of release 1.1. The
grade now has its own description, written from that of release 1.1 with
the grade's periods (``scripts/grade_design.py``).

Hold cells of layout a were 262 (17 on the ring inputs), with 608 input
port buffers sized for hold. The run was stopped after the electrical
failure, before its clocks check.

3 Layout b
==========

Layout b took the three changes above. Its sign-off run, built from the work tree of
commit ``e9853d9``, passed 28 checks and failed two::

  ERROR frozen  run: frozen.start: there is no file build/flow/results/asap7/mxu/drain_stall/6_final.def
  ERROR record  run: runs/signoff.csv has no row for mxu-900: run once with --record, and commit it

The grade's sign-off target did not build the routed release 1.1 layout
that the frozen check compares with, and ``make signoff`` builds it only
because release 1.1 is signed off first. Commit ``666ae0d`` makes it a
prerequisite of the grade's layout files. The frozen check then passed
alone on the same build (``PASS frozen 4 of 4 items passed``). The record
check fails until a run with ``--record`` writes the grade's row, which
the recorded run of run 22 did.

Every other check passed, and the goals too::

  pass power_mw: 46.991 (at most 48.5)
  pass cell_area_um2: 4450.8 (at most 4600)
  pass hold_slack_ns: 0.00596 (at least 0.004)
  pass setup_slack_func_SS_ns: 0.038838 (at least 0.025)
  PASS  ring input     clocked 29.0 to 41.9 ps ahead of the core_clk mean, at most 50.6 ps at SS
  PASS  ring input     clocked 12.3 to 22.2 ps ahead of the core_clk mean, at most 50.6 ps at FF

The power workload ran at the grade's clock (``+period_ns=1.111`` in its
command, activity counted from 512 to 28,121 ns).

4 Figures
=========

============================== ==================== ====================
Figure                         Layout a             Layout b
============================== ==================== ====================
Setup, func SS                 +41.7 ps             +38.8 ps
Hold, worst                    +4.8 ps (func FF)    +6.0 ps (FF)
Electrical                     1 slew failure       passed
Hold cells (ring inputs)       262 (17)             259 (3)
Port buffers sized for hold    608                  608
Clocks check                   not run              passed
============================== ==================== ====================

Layout b's worst setup path at SS runs from ``ring_in_valid`` to the enable
of a ring input clock gate, which the review of run 20 had named as the
tightest budget of the grade (about 207 ps from the pin).

5 Not checked
=============

Layout a had no clocks, goals or own checks run. Both layouts were judged
by sign-off runs without ``--record``, so neither could pass the record
check.
