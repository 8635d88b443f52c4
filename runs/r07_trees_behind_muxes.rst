.. =============================================================================
.. r07_trees_behind_muxes.rst
.. Group trees evened out behind the root muxes
.. =============================================================================

================================================
Run 7: group trees evened out behind the root muxes
================================================

1 What was run
==============

Run 6 was rebuilt from the clock tree with the tree buffers between the
clock ports and the root muxes taken out, and delay buffers behind each
mux until the five trees' mean arrivals at SS were within half a buffer.
Ten delay buffers went in, behind the muxes of groups 1 and 2 and of the
control tree. Sign-off timing, clocks and electrical checks ran on the
routed layout.

2 Results
=========

The mean register arrivals in capture at FF, read on the routed layout,
now lie within 8 ps for every unit: 139 to 146 ps in group 0, 146 ps in
group 1, 141 ps in group 2 and 142 to 148 ps in group 3. The ECO figures of
runs 6 and 7 are compared below.

===============================  ===========  ===========
ECO step                          Run 6        Run 7
===============================  ===========  ===========
shift, SS                         117          121
shift, FF                         1            0
capture, SS                       627          670
capture, FF                       1,453        598
Total                             2,198        1,389
Functional class, capture         714          182
Port class, capture               815          32
Scan class, capture               566          1,100
===============================  ===========  ===========

Sign-off timing passed every slack item (51 of 51) and the clock checks (15
of 15), with setup slack +19.3 ps in func and +29.0 ps in capture at SS and
hold slack +11.6 ps (capture, FF). Two electrical items failed::

  fail slew/func/SS: 7 pins over; worst u_clocks.u_test_mux_0.u_select_inverter/A 0.3301 ns (at most 0.32)
  fail port_buffers: 1 ports meet logic with no buffer or pad between: core_clk

3 Diagnosis
===========

Before its repair, the capture step at FF found only 12 endpoints that
missed hold, yet it added 598 buffers. The repair pads every end that
meets hold narrowly when the hold margin is zero or more::

  [INFO RSZ-9495] 4038 endpoints meet hold too narrowly for coupling and variation. They are padded
  for up to 0.6 % of the area (3 % under skew on purpose)

So the scan class is padding, not a real miss. The slack of the 6,134 scan
inputs in capture at FF was 10 ps or more before the ECO.

The layout then held 7,352 hold buffers in all. Of those, 3,129 sat on the
ring inputs and 291 on the load stream inputs, and came from the flow's
functional hold repair after the tree (4,315 buffers) and after global
routing (1,648). With the tree's estimated wires the ring registers lay
46 ps behind the port reference at FF, against 16 ps once routed, and the
flow's hold margin of 15 ps came on top. The setup slack of 19.3 ps is the
lowest so far, since these buffers crowd the west of the logic region.

The scan enable of group 0 was driven by a one-fold inverter that global
placement had drawn 70 um west, towards the scan enable pins of its group,
so the test mux select at the clock root saw 330 ps of slew. The core_clk
port met the root muxes directly once the buffer behind the port was taken
out with the others.

4 Fix
=====

Run 8: the hold from the input ports is left to the routed ECO, which now
also runs in func at SS and FF, one corner a session; the flow's hold margin
falls from 15 to 5 ps; the ECO's margin is just below zero, so it pads
nothing; the scan enable gates are moved beside their test mux; and the
buffer behind each functional clock port stays.
