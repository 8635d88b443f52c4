.. =============================================================================
.. r23_spares_plan_layouts.rst
.. Plan and first layouts of release 1.4, the spare cells
.. =============================================================================

======================================================
Run 23: plan and first layouts of release 1.4 (spares)
======================================================

1 Plan
======

Release 1.4 is the release 1.1 netlist laid out again by the release 1.2
flow with spare islands in the base layers (specification, section 15).
The islands go in after global placement, ahead of the chain stitch, so the
figures below were read from the placed design of the first layout
(``check-spares`` and ``check-floorplan`` on ``3_place.odb``), before any
part of it was routed. The goals in ``signoff/mxu-spares.toml`` were
written while that layout was being routed, before any routed figure was
read: each equals the minimum asked of the release.

Island masters are those the synthesized netlist already uses most in the
control and datapath logic (SDFHx1 as the scan twin of DFFHQNx1,
NAND2x1, NOR2x1, INVx1, AOI22x1, OAI22x1, XOR2x2, AND2x2 and OR2x2 in
RVT; BUFx2 and the tie cells in LVT, the only thresholds the netlist uses
for them), and the kit's HB3xp67 as the hold buffer of the control and
stream islands. An island takes 1.95 um2, or 2.04 um2 with its hold
buffer.

================ ======= ======= ============ ==================================
Zone             Islands Cells   Area (um2)   Place
================ ======= ======= ============ ==================================
Control (c)      4       68      8.16         along the control registers' row,
                                              one per 16 um of their span
Streams (s)      3       51      6.12         at 20% and 80% of the load pins,
                                              the middle of the drain pins
Grid (g)         32      512     62.52        13.5 by 12.42 um grid over the
                                              free rows
West column (w)  3       48      5.86         one in each third of the column
East column (e)  3       48      5.86         one in each third of the column
Port buffers     18      18      1.31         unread ``s_axil_wdata[31:16]``
                                              and ``s_axil_wstrb[3:2]``
All              45 + 18 745     89.8         2.05% of 4,372.7 um2 placed
================ ======= ======= ============ ==================================

The grid pitch was chosen for the area share. At 17 by 15.5 um the grid
gave 31 islands and 1.40%, under the 1.5% floor; at 13.5 by 12.42 um it
gives 45 islands, about 2%, and every standard cell outside the ring
columns lies within 12.5 um of a complete island (the check's limit is
20 um). The ring column islands stand at 14.3, 41.6 and 69.0 um. All 107
control registers have at least four spare flops on ``ctrl_group_clk``
within 20 um.

=============================== ======================================
Figure                          Placed design of the first layout
=============================== ======================================
Spare flops                     90: 22 each on ``group_clk[0]`` to
                                ``[2]``, 16 on ``group_clk[3]``, 8 on
                                ``ctrl_group_clk``
Scan flops                      6,242 (release 1.2: 6,152)
Chain lengths                   390 to 391, spread 1 (limit 10)
Shift groups                    g0 24.9%, g1 24.3%, g2 24.3%, g3 26.6%
Lockup latches                  15, as in release 1.2
Cells, floorplan check          29,114, SLVT 3.5%
=============================== ======================================

The change of release 1.4.1 was estimated before its derivation: one spare
flop on ``ctrl_group_clk`` and about ten gates (four for MASK_ALL's next
state, one for ``irq``, three for read data bit 31, two for bit 8), with
``s_axil_wdata[31]`` and ``s_axil_wstrb[3]`` read through their spare port
buffers. Run 24 gives the derived change.

2 Layout a
==========

The flow ran from the release 1.1 netlist to a routed and repaired
database. The spare cell check then failed its ``ties`` item: the island
script set dont_touch on every spare gate and on the tie nets but not on the
tie cells themselves (90 cells). The tie cells survived the repair steps of
this layout, but nothing held them. The script now holds them too, and the
hold buffer of an island is named ``delay0``, so that no hold cell count
could take it for an inserted hold buffer. Layout a went to no sign-off run.

3 Layout b
==========

Layout b took both fixes and repeated layout a everywhere else, since the
flow repeats exactly at its fixed thread count. Its sign-off run, built
from the work tree that commit ``6e6c49f`` recorded, passed 29 checks and
failed one, the record check, because ``runs/signoff.csv`` had no row for
``mxu-spares`` yet (the run was made without ``--record``)::

  PASS  frozen       4 of 4 items passed, 176 s
  PASS  slack        51 of 51 items passed, 216 s
  PASS  equiv        6 of 6 items passed, 441 s
  PASS  mutants      2 of 2 items passed, 1188 s
  PASS  clocks       15 of 15 items passed, 1679 s
  PASS  goals        6 of 6 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for mxu-spares: run once with --record, and commit it
  SIGNOFF FAIL mxu-spares (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The shift workload's power and drop passed (8.79 mW, 0.28%), and every own
check passed on the routed layout: floorplan and scan, tap delays, scan
shift through the 16 chains at TT, SS and FF (6,512 bits), the four-state
reset check of the RTL and the netlist, the spare cell check and its 15 bad
inputs, the clock trees at SS, TT and FF, and the hold cells by class.

=================================== ============ ============ ==============
Figure                              Release 1.2  Goal         Layout b
=================================== ============ ============ ==============
Setup slack, func at SS             +54.7 ps     >= +40 ps    +52.2 ps
Hold slack, every mode and corner   +4.4 ps      >= +4 ps     +6.1 ps (FF)
Power, six-pass window              41.74 mW     <= 42.5 mW   41.91 mW
Power, shift window                 8.69 mW      <= 9.19 mW   8.79 mW
Standard cell area                  4,375 um2    <= 4,550     4,456.7 um2
Spare share of standard cell area   none         1.5 to 3%    2.02%
Hold cells (own count)              205          <= 600       187
Hold cells on the ring inputs       28           <= 100       22
Input port buffers on hold buffers  613          listed       629, of them
                                                              16 spare
Static IR, functional / shift       1.31 / 0.27% <= 2.4%      1.31 / 0.28%
Mutants, default draw               29/30, 20/20 85%, 70%     29/30, 20/20
=================================== ============ ============ ==============

The worst func setup path at SS is the element's alignment shift into its
sum register (``s3_align_shift[0]`` to ``s4_sum[27]``), as in release 1.2.
After hold sizing most read bits of ``s_axil_wdata`` are on HB3xp67 (10 of
16), so the 16 unread bits took it too; those of ``s_axil_wstrb`` stay on
BUFx2. The 16 spare port buffers are among the 629 port buffers that the
hold cell listing counts as sized for hold.

The layout with its islands marked (control red, streams orange, grid
blue, ring columns green, spare port buffers magenta) is
``images/r23_layout_spares.png``, drawn by ``make spares-picture``.
