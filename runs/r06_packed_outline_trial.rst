.. =============================================================================
.. r06_packed_outline_trial.rst
.. Routed trial of the 52% outline
.. =============================================================================

=====================================
Run 6: routed trial of the 52% outline
=====================================

1 What was run
==============

The frozen netlist was taken through the whole flow in the outline fixed at
RTL freeze: core 179.226 by 81.540 um, die 181.386 by 83.700 um (15,182
um2, 52.06% starting utilization), with the accumulator pairs 8.0 um apart
and the grid fed from the chip's 50 um checkerboard of bumps. Nothing else
was tuned first. The placement density was raised from 0.62 to 0.70, since
the cells now fill about 58% of the free area. The test-mode hold ECO ran as
in run 5, and it now reports each hold buffer by class.

Before placement, the static drop of the floorplan with the logic spread
over the free rows was 1.30% (9.09 mV on VSS) at 49.8 mW, within the 2.0%
allowed before routing. With the bump array moved 25 um in both axes it
was 3.72%, as a sensitivity only, since one VSS bump then remains.

2 Results
=========

Global placement ended at an overflow of 0.096. The first global routes
overflowed 3,023 tracks on 1,913 gcell edges, and the router's own passes
brought that to zero. Detailed routing went from 2,136 violations to none
in five passes. The figures are listed below, from the flow's own reports.

==================================  ===========================
Figure                              Run 6
==================================  ===========================
Global route overflow, final        0
Global route usage M4, M6           38.0%, 37.6%
Detailed route violations           0
Setup slack after the tree (flow)   +38.2 ps
Hold slack after the tree (flow)    +13.0 ps
Functional hold buffers, tree       4,279 (1,739 endpoints)
Functional hold buffers, route      453 (345 endpoints)
Test-mode hold buffers, ECO         2,198 (run 5: 2,598)
Standard cell area                  4,960 um2
==================================  ===========================

The ECO's report sorts its buffers by the pins that they feed. The capture
steps gave most of them::

  ECO capture FAST: hold buffers by class: scan 305, functional 368, port 780
  ECO capture FAST: port u_ring_in                       669
  ECO capture SLOW: hold buffers by class: scan 261, functional 346, port 35
  ECO shift SLOW: hold buffers by class: scan 0, functional 0, port 117

3 Diagnosis
===========

In capture every group takes the undelayed test clock, yet the element
groups were clocked well ahead of the others. Read on the run 5 layout at
FF, the mean register arrivals in capture were 111 and 113 ps for element
rows 0 and 1 (group 1) and 127 ps for rows 2 and 3 (group 2), against 145
to 151 ps for the units of groups 0 and 3. In the functional mode the same
trees were even. The tree builder evens the group trees out with buffers
on core_clk in front of the root muxes, and the test clock reaches the
muxes without them. The port reference in capture, taken at the mean,
moved 24 ps earlier with the element groups, which put the ring input
registers behind it and took 669 buffers on the ring inputs.

The setup slack of the scan enable into the group 0 retiming flop was
-42.2 ps in capture at SS before the ECO and was mended by its clock
buffers (+39.6 ps), as in run 5. The final report's slack of this run was
not read, and no sign-off ran on it, because the next run followed at once.

4 Fix
=====

The tree buffers between each clock port and the root muxes are taken out,
and each of the five trees gets delay buffers right behind its mux until
its mean arrival at SS is within half a buffer of the latest. Both clocks
then pass the same delay (run 7).
