.. =============================================================================
.. r29_clock_root_signoff.rst
.. Release 1.5 alone from a clean checkout
.. =============================================================================

==================================================
Run 29: release 1.5 alone from a clean checkout
==================================================

1 Run
=====

A fresh clone of commit ``cdc5fc8`` beside the planning folder, with an
empty build folder, ran ``make clockroot-signoff SIGNOFF_JOBS=12``. It
built the release 1.0 placement and route, the release 1.1 layout of the
frozen check and the release 1.5 layout, and gave the same layout as run
28i: every figure below equals that run's. The sign-off run recorded its
figures in ``runs/signoff.csv``.

===================================== ====================== ====================
Figure                                Goal of release 1.5    Run 29
===================================== ====================== ====================
Setup slack, func at SS               at least +40 ps        +51.0 ps
Setup slack, capture at SS            at least +30 ps        +46.0 ps
Hold slack, every mode and corner     at least +6 ps         +6.7 ps (capture FF)
Power, six-pass window                at most 41.92 mW       41.83 mW
Power, shift window                   at most 9.19 mW        8.81 mW (drop 0.30%)
Standard cell area                    at most 4,459 um2      4,493.4 um2 (open)
===================================== ====================== ====================

Excerpt of the sign-off report::

  PASS  frozen       4 of 4 items passed, 214 s
  PASS  slack        57 of 57 items passed, 288 s
  PASS  equiv        6 of 6 items passed, 568 s
  PASS  power        4 of 4 items passed, 879 s
  PASS  clocks       15 of 15 items passed, 1721 s
  PASS  exceptions   3 of 3 items passed, 1721 s
  OPEN  goals        6 of 7 items passed, 0 s
        fail cell_area_um2: 4493.4 (at most 4459) [open: ...]
  SIGNOFF OPEN mxu-clock-root (not signed off): 28 passed; open: goals;
  not applicable: antenna, rebuilt, levels, faults, record

The shift workload's power and drop passed (``mxu-clock-root-shift``,
``--only power,ir``: 8.81 mW, 0.30%).

2 Own checks
============

The own checks of release 1.5 ran on the routed layout. In the first pass
three bad inputs could not run from a clean checkout, since two read files
of the release 1.4 layout that only a run of all releases builds, and the
utilization case grew the core by one row, which left release 1.5 at
51.99%. Commit ``aecdb98`` builds what those two read and grows the core by
two rows, and the checks ran again on the same layout (section 3).

3 Own checks
============

The table gives the own checks of the second pass, each with the bad input
that it was seen to fail on in the same pass.

=========================== ============================================ ==============================
Check                       Result on release 1.5                        Bad input, failure seen
=========================== ============================================ ==============================
Floorplan and scan          every item passed, chains 390 to 391,        ten floorplan and two chain
                            groups 24.2 to 26.7%                         cases
Spare cells                 every item passed, 2.01% spare, 45           fifteen spare cases
                            islands, 90 flops, 16 spare port buffers
Tap delays                  215.2, 438.4, 652.7 ps at TT (3 PASS)        a delay stage taken out
Clock trees                 means 14.3 ps apart at SS (limit 15), ring   a tree buffer moved away
                            lead up to 48.6 ps (limit 57.5)
Scan shift, TT, SS, FF      6,512 bits through 16 chains                 (not rerun)
Four-state reset            RTL and netlist, MASK_ALL known              (not rerun)
Root arcs                   47 cells of the routed netlist, none         release 1.4.1 netlist (AO22)
                            conditional at SS, TT, FF
Mode change, TT, SS, FF     12 changes of scan_en, every pulse within    group 3 retiming flop on the
                            its limits, every delay entry applied        rising edge: high pulse 1,342
                                                                         / 985 / 1,533 ps
Function                    both RTL sets proved equal to the layout     clk0 and clk1 swapped: not
                            netlist; the muxes equal in 8 of 8 states    equivalent, and state 0 0 1
Spare cell list             744 cells read back                          one master changed
Root mux delays             FAIL in every mode and corner, up to 13.9    release 1.4 after the tree
                            ps beyond the derates (open)                 (AO22): 22.7 ps at SS
Hold budget                 FAIL: 621 port buffers (513 ring), 629       release 1.4: 613 port buffers
                            hold cells (open)
=========================== ============================================ ==============================

The scan shift and four-state reset checks are release 1.2's and run on
the netlist of each release; their bad inputs belong to release 1.0 and
were not run here.

4 Views and later runs
======================

The same clone then ran ``make clockroot-handoff``. Every view was built
and read back, the abstract equals release 1.0's (``LEF COMPARE PASS``),
the model check lies within 1.45 ps of flat timing in every mode and
corner, and the spare cell list (744 cells) read back. A whole run of
``mxu-clock-root-shift`` with ``--record`` and a release run of
``mxu-clock-root`` followed::

  SIGNOFF PASS mxu-clock-root-shift: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL mxu-clock-root: 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

The release run fails on the open cell area goal, since the release bars
let nothing stand open; its record check held the other figures to this
run. Not run: the clean ``make signoff`` of all seven configurations.
