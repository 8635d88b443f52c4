.. =============================================================================
.. r17_clock_schedule_trials.rst
.. Trial layouts of the release 1.2 clock schedule
.. =============================================================================

=================================================
Run 17: trial layouts of the release 1.2 schedule
=================================================

1 What was run
==============

The release 1.1 netlist went through the release 1.2 variant of the flow
(``make recovery-route`` and its stages) with one change at a time to the
clock hooks and the hold margins, each judged after the tree, at global
route or on the routed database before and after the repair steps. The
figures are the layout tool's own: its repair counts, and the ring register
arrivals and hold slack of a session a mode and corner on extracted wires.
These trials still placed the pins anew; run 18 found that and fixed them.

2 Trials
========

The table lists the trials in the order in which they ran. "Tree" and "GR"
are the hold cells of the repair after the tree and at global route,
"routed" those of the repair steps after routing.

=== ============================================================= ===== ===== ============ ==============================================
No. Change                                                        Tree  GR    Routed       Finding
=== ============================================================= ===== ===== ============ ==============================================
a   Release 1.0 hooks on the release 1.1 netlist                  1,228 442   not run      As release 1.1 (1,375 and 448)
b   Macro clock buffers per run of gates; ring and load gates     890   666   not run      Load entries 40 ps early moved their padding
    fed from a tree level 30 and 40 ps ahead of the mean                                   onto the load unit: 206 cells into it, 181
                                                                                           more on chain links
c   As b without the load entries                                 129   427   not run      427 cells at global route for 3 ends that
                                                                                           missed the 5 ps margin by under 1 ps
d   Hold margin 0 after the tree and at global route              64    507   1,011        RSZ-9495: 533 ends padded for coupling and
                                                                                           variation at margin 0
e   Hold margin -0.01 ps, ring leaf buffers moved to their        63    0     1,262        Ring registers 6 to 22 ps ahead of the mean at
    registers                                                                              FF, 22 to 40 at SS; ring cells 872
f   Ring gates from the mux through a root and two buffers        96    15    not run      Slower than a tree level: 6 ps ahead at FF
g   Ring gates from the mux, one common delay buffer behind       23    0     890          Ring 16 to 31 ps ahead at FF, 44 to 61 at SS;
    every mux                                                                              the top groups 15 ps late
h   Ring leaf buffers and ring clock buffers in the column's      20    0     748          Ring 22 to 28 ps ahead at FF, 44 to 53 at SS;
    region, buffer per run of gates                                                        func met, capture FF 7 to 10 ps short
i   Input port buffers sized to hold buffers                      20    0     69           558 port buffers sized at capture FF, none
                                                                                           later; 89 hold cells in all
=== ============================================================= ===== ===== ============ ==============================================

The ring register arrivals of trial h, ahead of the mean of all core_clk
registers, with the worst ring hold slack before the routed repair::

  func SLOW group 0: offset -49.2 worst hold +25.3
  func SLOW group 7: offset -50.8 worst hold +26.9
  func FAST group 0: offset -24.7 worst hold +3.8
  func FAST group 4: offset -22.4 worst hold +1.1
  capture SLOW group 4: offset -43.5 worst hold -5.8
  capture FAST group 4: offset -22.1 worst hold -9.8

3 Findings
==========

The macro clock buffers took the macro input cells from 1,319 to under 100
in every trial. The ring input stage is limited by the window of the clocks
check: a lead that covers capture at FF, about 30 ps, would be about 58 ps
at SS with the common delay, whose buffer gives 30 ps at SS and 17 ps at FF,
and the ring path, whose long wires slow less at SS than the cells of the
trees. Trial h leaves the ring 9.5 ps inside the window at SS, so the rest
of the capture miss is covered by the port buffers, which the sign-off
check requires at every switching input anyway. A hold buffer of the kit
(HB2xp67, HB3xp67 or HB4xp67) in place of the BUFx2 gives 5 to 21 ps more
at FF, for 0 to 0.029 um2 more area and no added cell.

The legalizer keeps cells that are not members of a region out of it. The
ring column is such a region, so every buffer that the tree builder or the
hooks add for the ring registers stood east of the column until it was made
a member, the upper groups' leaf buffers 35 um below their registers.

4 Not checked
=============

No sign-off run judged these trials. Their figures are the layout tool's,
which gives no credit for a shared clock path. Run 18 is the first sign-off
of a release 1.2 layout.
