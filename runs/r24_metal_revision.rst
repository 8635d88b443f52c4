.. =============================================================================
.. r24_metal_revision.rst
.. Logic change, edit, routes and first sign-off of release 1.4.1
.. =============================================================================

================================================================
Run 24: the metal revision of release 1.4.1 on the spare cells
================================================================

1 What was run
==============

The patched RTL (both patches) was synthesized with the frozen script
(``make irq-synth``), the change derived against the routed release 1.4
layout of run 23 (``make irq-logic``), applied by rewiring only (``make
irq-edit``), routed twice, and the second layout taken through the
sign-off command without ``--record`` and through the own checks. The
goals in ``signoff/mxu-irq-mask.toml`` were written before the first route.

2 Logic change
==============

The estimate was written before the derivation: one spare flop and about
ten gates. The derivation gave one flop and nine gates. The plain
derivation of the release 1.1 script would have taken 23 cells of the
kit's full set (AO33, OA331, OR4 and others), which no island holds; the
mapper rebuilds each changed sink from layout nets over every pattern of
its 12 to 15 inputs with the island gate types.

================================ ======== ======== ======================================
Sink                             Estimate Derived  Spares (island, largest pin distance)
================================ ======== ======== ======================================
MASK_ALL data input              4        5        NAND2 x2, NOR2 (c3), AOI22 (c3, 23.7 um
                                                   to ``s_axil_wdata[31]``'s buffer),
                                                   AOI22 (c2)
``irq`` data input               1        1        AND2 (c2, 2.5 um)
Read data bit 31                 3        2        AOI22 (g9, 19.9 um), AOI22 (g11)
Read data bit 8                  2        1        OR2 (c2, 3.3 um)
MASK_ALL register                1 flop   1 flop   ``spare_c2_flop1`` on ``ctrl_group_clk``
================================ ======== ======== ======================================

Every rebuilt sink equals the patched netlist over all patterns of its
inputs, and a random simulation of 16,384 patterns compared 14,066 sinks
with no difference. The proof of the edited netlist against the patched
RTL (``make irq-equivalence``) is EQUIVALENT on a copy in which the spare
flop carries the register's name; on the netlist as written the checker
finds no register pairing and stops undecided. The sign-off equivalence
check, which pairs renamed registers itself, passed on the layout as it
is. The derivation fails, as it must, on a layout netlist without the
control islands' flops (``irq-logic-case``).

3 Routes
========

The edit took up the wires of the 17 of 28 changed nets that had any; the
other 11 are the nine new nets and the two spare port buffers' outputs.

================= =========================== =============================================
Route             Layers                      Masks changed against release 1.4
================= =========================== =============================================
First             no limit; M6 and M7 given   M1 to M7, V1 to V6: 7 nets took M6 and one M7
                  no global routing capacity
Second (kept)     global routing on M2 to M5  M1 to M5, V1 to V4; M6 to M9 and V5 to V9
                                              unchanged
================= =========================== =============================================

A trial with M4 as the top changed M5 all the same, since a rerouted net
lost the M5 wires it had. The second route changed the wiring of 29 nets,
the 28 of the change and one neighbour, with no cell added, moved, resized
or removed, and the fill where it was (``make irq-masks``).

4 Sign-off
==========

The sign-off run, from the work tree of commit ``182147f``, passed 29
checks and failed the record check, since the run was not recorded::

  PASS  frozen       14 of 14 items passed, 156 s
  PASS  slack        51 of 51 items passed, 206 s
  PASS  equiv        6 of 6 items passed, 361 s
  PASS  mutants      2 of 2 items passed, 1342 s
  PASS  goals        6 of 6 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s
  SIGNOFF FAIL mxu-irq-mask (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The own checks that followed passed but one: the floorplan check read a
routing layer limit of M5 from the database against the flow's M7, since
the route's layer limit is stored in the database. The route now puts the
release's own limit back after drawing (run again from the edit, the same
wires), and the floorplan check passed on the result.

An earlier partial run (``--only slack,electrical,frozen,equiv,structure``)
failed the structure check: the release 1.0 list of unread inputs still
named ``s_axil_wdata[31]`` and ``s_axil_wstrb[3]``, which MASK_ALL now
reads. Release 1.4.1 has its own list (``mxu-irq-mask.common.toml``).

=================================== ============ ============ ==============
Figure                              Release 1.4  Goal         Release 1.4.1
                                    (run 23)
=================================== ============ ============ ==============
Cells added                         n/a          0            0
Nets rerouted                       n/a          <= 40        29
Setup slack, func at SS             +52.2 ps     >= +40 ps    +52.2 ps
Hold slack, every mode and corner   +6.1 ps      >= +4 ps     +6.1 ps (FF)
Power, six-pass window              41.91 mW     none set     41.91 mW
Frozen base layers, held masks      n/a          unchanged    0 changes
Mutants, default draw               29/30, 20/20 85%, 70%     29/30, 20/20
Mutants, ``--seed 2``               27/30, 20/20 85%, 70%     27/30, 20/20
                                    (run 15)
=================================== ============ ============ ==============

The second draw ran alone (``signoff run signoff/mxu-irq-mask.toml --only
mutants --seed 2``): 27 of 30 with one proved equivalent and one set aside,
and 20 of 20. Its survivors are 6, 11 and 17, the survivors of the release
1.1 draws, for which the README gives the reasons that no RTL test can see
them; neither draw picked a mutant in the MASK_ALL logic, which the
release 1.4.1 tests cover by their own cases (set, clear, strobes, resets).

The rewired nets' own paths (``make irq-paths``, the layout tool's timer
on the flow's extraction) keep far from the margins: the worst setup is
+812.6 ps at SS in func (``ctrl_clk`` paths), and the worst hold +16.5 ps
in capture and +28.7 ps in func at FF, on the ``s_axil_wstrb[3]`` path into
MASK_ALL. No spare hold buffer was needed. The check fails, as it must,
when asked for a hold margin of 100 ps.
