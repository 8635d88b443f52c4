.. =============================================================================
.. r20_grade_plan.rst
.. Timing plan of the 900 MHz grade
.. =============================================================================

===============================================
Run 20: timing plan of the 900 MHz grade (1.3)
===============================================

1 What was run
==============

The release 1.1 sources (the frozen RTL with the drain stall patch) were
synthesized with the grade's functional constraints at 1.111 ns
(``make grade-synth``), and the netlist went through the grade's flow
variant to global route (``make grade-grt``), with the pins, floorplan and
hooks of release 1.2 and the ring lead derived from the period. ``make
grade-plan`` then timed three designs at SS, each once with the 800 MHz
constraints and once with the grade's, and listed their setup endpoints by
unit and stage (``stage_slack.tcl``, ``stage_classes.py``):

* the grade placed, with ideal clocks and wires estimated from placement,
  as the placed design is timed before its tree,
* the grade at global route, with the built tree propagated and the wires
  of the global route,
* the routed release 1.2 layout with its extracted wires, timed with the
  grade's constraints alone, without a new layout.

The figures are the layout tool's own timer. It takes no credit for the
clock path that launch and capture share when derates are set, so on
release 1.2 it read func setup at SS 18 ps below sign-off (+36.7 against
+54.7 ps). The list fails on an endpoint that it can't class, and was seen
to fail on a copy of the table with one endpoint moved into a unit that the
design does not have.

2 Synthesis at the grade's clock
================================

The table compares the two syntheses of the same sources, with the same
script and libraries.

============================== ================== ==================
Figure                         Release 1.1        Grade
============================== ================== ==================
Clock                          1.250 ns           1.111 ns
Cells (10 macros among them)   24,356             24,606
Registers                      6,160              6,160
Area, macros included          7,536.6 um2        7,556.9 um2
SLVT cells                     545 (2.2%)         806 (3.3%)
LVT cells                      1,399 (5.7%)       1,805 (7.3%)
Slack by its own estimate      +4 ps              +3 ps
============================== ================== ==================

The grade's netlist has 250 more cells (1.0%), all in the element's
datapath. Its size ceiling is 50,000 cells.

3 Endpoints by unit and stage
=============================

The table gives, for each class, the worst setup slack at 900 MHz, and for
the release 1.2 layout the count and total negative slack of its failing
endpoints. Every endpoint that fails at 900 MHz also has under 139 ps at
800 MHz, and no other endpoint does, in all three designs. A class that
has no endpoint within 700 ps of failing is shown as ">+700". The macro
rows rest on the macros' typical-only Liberty views and are estimates.

================================================ =========================== ========== ==========
Class                                            Release 1.2 routed          Grade      Grade at
                                                 at 900 MHz                  placed     global
                                                                                        route
================================================ =========================== ========== ==========
Element stage 1, decode and product              23 fail, -102.3, TNS -1,025 +40.1      +29.0
Element stage 3, alignment and add               32 fail, -93.5, TNS -1,287  +36.9      +30.9
Element stage 2, product normalization, order    55 fail, -55.1, TNS -822    +82.9      +41.0
Input port, drain stream (``m_axis_tready``)     12 fail, -22.4, TNS -93     +101.0     +54.4
Clock gating checks (ring input gates)           +21.0                       +205.2     +101.7
Element stage 4, normalization                   +67.0                       +173.4     +165.4
Input port, load stream                          +68.4                       +109.7     +75.0
Load unit                                        +89.8                       +312.2     +239.1
Element stage 5, rounding                        +101.4                      +173.4     +138.2
Input port, ring                                 +113.5                      +281.5     +218.8
Macro inputs, accumulators                       +146.2                      +279.6     +159.7
Output port, ring                                +148.2                      +195.0     +205.8
Drain unit                                       +182.7                      +392.2     +333.0
Sequencer                                        +209.4                      +222.9     +219.3
``ctrl_clk`` paths                               +337.8                      +245.3     +271.2
Output port, drain stream                        +287.5                      +341.6     +291.6
Accumulator read-modify-write                    +304.9                      +348.1     +309.6
Macro inputs, operand buffers                    +308.6                      +470.5     +346.2
Output port, load stream                         +338.0                      +363.7     +311.0
Ring span                                        +396.5                      +549.7     +474.5
Element stage 0, operand registers               +432.7                      +553.0     +467.1
Input port, control                              +547.4                      +674.9     +612.8
Macro reads                                      >+700                       >+700      >+700
================================================ =========================== ========== ==========

Timed at 900 MHz, the release 1.2 layout fails in the three element
stages that were sized closest to 1.25 ns and in the drain stream's
``m_axis_tready`` input, whose port buffers were sized for hold, 122
endpoints with -3.2 ns in all. Its worst path is the multiplier stage
(stage 1 to 2, ``s1_b`` to ``s2_product``) at -102 ps, and the alignment
stage follows at -94 ps. This is the shortfall of every element stage that
the specification foresees, not a single path.

The same sources synthesized at 1.111 ns close every class at placement
and at global route. The worst endpoint after the tree is the multiplier
stage at +29.0 ps, then the alignment stage at +30.9 ps. No endpoint of the
grade has under 139 ps at 800 MHz. At global route the design holds 29,102
cells, 1,069 of them SLVT (3.7%) and 3,426 LVT (11.8%), with 4,425 um2 of
standard cells.

4 Plan
======

The levers are taken in the order that the specification gives, each as
far as the list above asks.

#. Synthesis at the grade's clock: taken. It closes every stage at global
   route, so no stage needs more.
#. SLVT cells by slack: none beyond what synthesis and the flow's repair
   choose by slack (3.7% at global route). The own check holds the share to
   32% of cells.
#. Sizing and timing-driven placement: the flow's own, with the setup
   margin of 10 ps after the tree, as in release 1.2.
#. Clock schedule: that of release 1.2, with the ring input stage's lead
   derived from the clocks check's window of 5% of the period (55.6 ps).
   The schedule aims the ring registers 40% of the window ahead of the mean
   at FF (22.2 ps) and stops before a delay buffer would take them past 80%
   of it at SS (44.4 ps), against 25 and 50 ps at 800 MHz. The own clock
   check allows the window less 5 ps, 50.6 ps against 57.5 ps.
#. Hold: repaired as in release 1.2, with a margin of -0.01 ps before
   routing and 5 ps after it on missed ends only, and the input port
   buffers sized to the kit's hold buffers where capture at FF still
   misses. The grade's synthesis and repair use more LVT and SLVT cells
   than release 1.2, so its short paths are faster and take more hold
   cells, within the limits of the own count.
#. Pipelining: unchanged. No placed report shows a stage that the other
   levers can't close, so neither the element nor any other RTL changes.

Power scales with the clock. The release 1.2 figure of 41.74 mW scaled by
900/800 gives about 47.0 mW, with the operand macro power scaled the same
way in the sign-off configuration. Static drop scales with it, from 1.31%
to about 1.5% against the 2.4% limit. Shift power changes by leakage only.

The goals stand in ``signoff/mxu-900.toml``, ``signoff/mxu-900-shift.toml``
and the own checks. They were set from this plan, before the first sign-off
run of the grade, and each is at least as tight as the minimum asked of it.

==================================== ==================== ==================== ====================
Goal                                 Release 1.2          Minimum              Grade
==================================== ==================== ==================== ====================
Setup slack, func at SS              +54.7 ps (1.25 ns)   +15 ps               at least +25 ps
Hold slack, every mode and corner    +4.4 ps              +4 ps                at least +4 ps
Power, six-pass window               41.74 mW             50.0 mW              at most 48.5 mW
Power, shift window                  8.69 mW              9.5 mW               at most 9.19 mW
Standard cell area                   4,375 um2            4,800 um2            at most 4,600 um2
Hold cells                           205                  600                  at most 600
Hold cells on the ring inputs        28                   none given           at most 100
SLVT share of cells                  2.6%                 32%                  at most 32%
==================================== ==================== ==================== ====================

The setup goal keeps 10 ps over the minimum for the routed wires, which
moved release 1.2's worst path by a few picoseconds either way, and the
layout tool read +29 ps at global route. The power goal leaves 1.5 mW over
the scaled figure for the cells that the grade adds (29,102 at global route
against 28,583 in the routed release 1.2); the leakage of all standard
cells is under 0.02 mW, so the threshold mix does not bear on it.

5 Review
========

The plan went to one reviewer who had no part in it. Its findings and
what they changed stand in the design review as R27 to R33 (section 7),
with G1 to G3 of the grade's review of the specification. This section
was written after the first grade layout of run 21, on whose report the
second finding below rests. Four findings changed the plan before the
recorded sign-off of run 22:

* The grade has a design description of its own with its periods (1.111
  and 2.222 ns), because the bench and the power workload take their clock
  from it. With that of release 1.1 the workload ran at 1.25 ns.
* The routed hold margin is 6 ps in place of 5 ps, because the last routing
  of the first grade layout left one ring input at +3.9 ps in capture at FF
  by the layout tool's reading.
* The clock schedule stops on the earliest ring register at SS, no more
  than the own check's limit less 8 ps (42.6 ps), not on the ring mean,
  because both checks judge each register.
* The macro rows of section 3 rest on the macros' typical-only Liberty
  views and are estimates.

The ring input stage's clock gates take ``ring_in_valid`` on their enables.
Their clock arrives 122 ps ahead of the reference at SS and they need
69 ps of setup, so their budget from the pin is about 207 ps, against 398
ps for the stage's registers. It is judged by the sign-off slack check and
the setup goal.
