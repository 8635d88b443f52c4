.. =============================================================================
.. r16_hold_diagnosis.rst
.. Hold cells and power of the routed release 1.1 layout
.. =============================================================================

=========================================================
Run 16: hold cells and power of release 1.1, and the plan
=========================================================

1 What was run
==============

``make hold-diagnosis`` ran on the build of run 15 (release 1.1, routed and
signed off). It lists the instance names of the saved release 1.0 stages
(after the tree and its repair, after global route and its repair, after the
routed repair steps) and of the release 1.1 layout, classes every hold cell
of the release 1.1 netlist by the path that it pads (``hold_cells.py``), and
splits the cells of the routed repair steps by the counts in their logs, in
the order in which the steps ran. For the worst hold path through each cell
it reads the clock arrival at the capture register or macro pin against the
launching register or, for a port, against the mean arrival that the port
delays count from (``hold_arrivals.tcl``), one mode and corner a session on
the layout's own parasitics. The power by class comes from the per-instance
power that the sign-off runs of run 15 wrote (``power_classes.py``), with the
configured operand macro power (6 x 1.0 mW) added to the macros.

2 Hold cells by class
=====================

Release 1.1 has 3,425 hold cells, 280.2 um2 of its 4,645 um2 of cells. The
table gives them by class and by the step that put them in.

==================================== ====== ====== ======== ====== ======= ======= ======= ======== ========
Class                                Cells  um2    Tree     Global Func SS Func FF Shift   Capture  Capture
                                                   repair   route                  SS      SS       FF
==================================== ====== ====== ======== ====== ======= ======= ======= ======== ========
Ring inputs                          1,356  110.6  0        0      565     414     0       1        376
Accumulator inputs, all pins         978    82.4   905      3      0       0       0       0        0
Operand A and B inputs, all pins     341    28.0   339      2      0       0       0       0        0
Register to register                 344    26.4   45       273    0       1       0       9        16
Scan chain links                     186    13.6   16       170    0       0       0       0        0
Load stream inputs                   129    10.5   0        0      63      2       0       28       36
Other ports                          91     8.1    0        0      0       0       85      0        6
==================================== ====== ====== ======== ====== ======= ======= ======= ======== ========

The accumulator cells sit on wdata_in (770), raddr_in (80), waddr_in (78),
wmask_in (26), wen_in (13) and ren_in (11), the operand cells on the A
buffers' wd_in (330) and addr_in (2) and the B buffers' wd_in (9). The last
column holds the 12 cells of the release 1.1 ECO with those of the capture
FF step. The scan chain links are timed in every mode, since the scan flop's
SI arcs have no condition on SE. The 85 shift cells are on ``scan_in``.

3 Clock arrivals
================

The table gives, for the worst hold path through each cell, the clock
arrival at the capture pin less that at the launching register, or less the
mean register arrival for a port, as the mean over the class and its range.

==================================== ======================== ========================
Class                                SS (ps)                  FF (ps)
==================================== ======================== ========================
Ring inputs, func                    +0.7 (-11.3 to +14.6)    +1.9 (-8.0 to +12.4)
Ring inputs, capture                 -0.9 (-7.7 to +14.9)     +0.8 (-4.3 to +12.6)
Load stream inputs, func             -0.6 (-3.6 to +0.9)      -4.2 (-7.1 to -2.8)
Accumulator wdata_in, func           -31.7 (-37.3 to -29.4)   -5.1 (-13.8 to -2.4)
Accumulator address and enables      -26.6 to -29.6           -2.1 to -3.5
Operand A wd_in, func                -46.5 (-59.7 to -40.4)   -22.7 (-35.3 to -17.3)
Register to register, func           +5.1 (-10.4 to +10.9)    +2.9 (-3.2 to +7.5)
Register to register, capture        -3.8 (-11.6 to +4.3)     -5.2 (-9.5 to +0.9)
Scan chain links                     +4.5 (-3.7 to +25.7)     +3.2 (-2.2 to +20.2)
Other ports, shift                   +518 (+301 to +645)      +241 (+140 to +300)
==================================== ======================== ========================

The ring input registers are not late: they stand within a few picoseconds
of the mean. Their hold cells come from what a port path cannot share. At
FF in ``func`` the reference register's early arrival was 137.6 ps and the
ring register's late arrival 158.2 ps, 20.7 ps apart for a nominal 9 ps,
since a port path gets no credit for the clock path that it shares with the
reference, and the port buffer gives only 15 ps against 8 ps of uncertainty
and 3 ps of hold time. In capture the clock passes two root mux cells whose
arcs depend on the state of their other inputs, which no mode holds, and
their early and late delays differ by 37 ps at SS and 17 ps at FF, on top of
the derates. The scan flop's D also asks 9 ps of hold at FF in capture,
against 3 ps in ``func``, because the scan enable is not held there. The
tree builder also left the ring stage's leaf buffers east of the ring
column, which is a placement region that keeps other cells out, up to 35 um
below their registers.

The macros lead their driving registers by 27 to 47 ps at SS but by only 2
to 23 ps at FF. Each macro clock gate hangs on one buffer at the root mux
through a wire of up to 90 um, whose delay does not shrink at FF as the
cells of the register tree do, while the macros' typical-only Liberty asks
50 ps of hold at every corner.

4 Repair steps and margins
==========================

The table lists each step that put hold cells in, its timer and its margin.

============================ ============================================ ========== =======
Step                         Timer                                        Margin     Cells
============================ ============================================ ========== =======
After the tree               placement estimate, SS and FF in one session +5 ps      1,375
After global route           global route estimate, SS and FF             +5 ps      448
Routed repair, per mode      extracted, one mode and corner a session     -0.01 ps   1,590
Release 1.1 ECO              extracted, one mode and corner a session     -0.01 ps   12
============================ ============================================ ========== =======

The repair steps of the layout tool give no credit for the clock path that
launch and capture share when derates are set, which sign-off does (6 to 34
ps on the paths of section 3), and at a margin of 0 or more they also pad
every end that meets hold narrowly. At global route the margin of 5 ps took
427 of its 448 cells for ends within a picosecond of it. ``ctrl_clk`` is a
clock of its own port, not one generated inside the block, so it has the
same latency with both corners loaded as with the fast one alone::

  LATENCY fast corner alone: mean register arrival of ctrl_clk 144.73 ps
  LATENCY slow and fast corners loaded, read at the fast one: mean register arrival of ctrl_clk 144.73 ps

5 Power by class
================

The table gives the sign-off power of run 15 by class, in the six-pass
window and in the shift window.

===================== ========== ============= ============
Class                 Cells      Six-pass (mW) Shift (mW)
===================== ========== ============= ============
Macros                10         23.87         0.02
Clock network         490        3.54          1.34
Registers             6,171      7.87          3.54
Combinational         21,484     5.72          2.74
Hold cells            3,425      0.80          0.25
Leakage, all cells               1.31          1.30
Total                            43.10         9.19
===================== ========== ============= ============

The hold cells take 1.9% of the power, the leaf buffers of the clock trees
(249 BUFx12f) 2.3 mW of the 3.5 mW of the clock network, and the leakage of
the standard cells 0.02 mW. The rest of the leakage is the macros'.

6 Plan
======

The fixes below follow from sections 2 to 5, each with the cells or power
that it should take out.

#. Macro clocks: a buffer at the root mux drives the long wire to a buffer
   in the middle of each run of macro clock gates, so the macros lead their
   registers at FF too. About 1,300 cells.
#. Ring input stage: its clock gates take their clock from the root mux of
   their group through buffers of their own, in the ring column's region,
   and every tree takes a common delay behind its mux, so that the ring
   registers lead the mean by about 25 ps at FF and stay inside the clocks
   check's window (62.5 ps) at SS. What capture at FF still asks, about 8 ps
   a bit, is given by sizing each input's own port buffer to a hold buffer
   of the kit where its path misses, in place of added cells. About 1,350
   cells.
#. Hold margins: -0.01 ps after the tree and at global route, and in the
   routed steps the hold goal with 1 ps to spare, repairing only ends that
   miss it. About 450 cells.
#. Clock buffers: the tree builder may size its buffers from BUFx4f to
   BUFx12f. About 0.3 mW.
#. Load stream inputs and other ports stay with the routed repair. A trial
   that clocked the load stream entries early moved their padding onto the
   load unit's own paths (section 2 of run 17).

The goals of release 1.2 stand in its sign-off configuration and its own
check, at or inside the minimums that release 1.2 was asked to meet.

==================================== =================== ===================
Goal                                 Release 1.1         Release 1.2
==================================== =================== ===================
Power, six-pass window               43.10 mW            at most 42.0 mW
Power, shift window                  9.19 mW             at most 9.19 mW
Standard cell area                   4,645 um2           at most 4,450 um2
Hold slack, every mode and corner    +6.3 ps             at least +4 ps
Setup slack, func at SS              +55.7 ps            at least +40 ps
Hold cells                           3,425               at most 600
Hold cells on the ring inputs        1,356               at most 100
==================================== =================== ===================
