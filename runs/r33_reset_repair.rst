.. =============================================================================
.. r33_reset_repair.rst
.. Reset repair of release 1.5 as a metal revision
.. =============================================================================

============================================================
Run 33: release 1.5.1, the reset repair on the spare cells
============================================================

1 What was run
==============

In the checkout, from an empty build folder, ``make clockroot-final``
built the release 1.4.1 netlist and the release 1.5 layout, and ``make
repair-final`` the repaired netlist, the change derived against the
release 1.5 layout, its edit, route and final database, from the sources
that commit ``b027900`` holds. ``make repair-signoff`` then built the
release 1.0 layout (whose bump sources the sign-off reads) and ran the
sign-off runs of release 1.5.1, with its figures recorded, and its own
checks. The goals in ``signoff/mxu-reset-repair.toml`` were written before
the first route.
The same checkout then ran ``make repair-handoff`` and ``make
repair-picture``, a whole run of ``signoff/mxu-reset-repair-shift.toml``
with ``--record`` and the release run of ``signoff/mxu-reset-repair.toml``.
The release 1.5 layout of this build gave the recorded figures of run 32
in a partial sign-off run (placement, slack and power): 4,475.7 um2 of
cells, +50.9 ps of setup in func at SS, +6.06 ps of hold and 41.81 mW.

2 Cause and fix
===============

The load unit's mid-packet flag was cleared by the synchronized ctrl reset
for its whole length, so a ctrl reset alone ended a discard after a
missing ``tlast`` or after a core reset, and the rest of the cut packet
became the next chunk. The flag is now cleared only while both domains are
in reset. The sequencer cleared busy at one edge and raised DONE at the
next, so a synchronized core reset that rose between them cleared the
event before a ctrl_clk edge had seen it or a busy core. DONE is now
raised at the edge that clears busy. TLAST_ERROR and DRAIN_STALL arise
only while a job runs, at least two core_clk cycles before it can end, so
a core reset that clears them sets ABORTED, and they were left as they
are. The new testbench run fails on the release 1.5 RTL with six errors
and passes on the repaired RTL::

  ERROR ... EVENTS after the surplus beats that followed the ctrl reset: register 14 reads 00000004, expected 00000000
  ERROR ... tile 1 chunk after the ctrl reset: 384 beats not accepted after 2000 cycles
  ERROR ... EVENTS 00000005 at DONE, expected 00000001
  ERROR ... rest of the cut packet after the ctrl reset: 234 beats not accepted after 2000 cycles
  ERROR ... rest of the packet after the core reset: 184 beats not accepted after 2000 cycles
  ERROR ... core reset at L + 2, L first half: EVENTS 00000000, neither DONE nor ABORTED

The EVENTS read after a core reset that falls 100 ps after the edge that
starts cycle L + k, L being the cycle that accepts the last drain beat, is
listed below for both ctrl_clk phases of L.

==================  =================  =================  =================  =================
k                   L first, 1.5       L first, 1.5.1     L second, 1.5      L second, 1.5.1
==================  =================  =================  =================  =================
-6 to 0             ABORTED            ABORTED            ABORTED            ABORTED
+1                  ABORTED            DONE and ABORTED   ABORTED            ABORTED
+2                  none               DONE               DONE and ABORTED   DONE and ABORTED
+3 to +10           DONE               DONE               DONE               DONE
==================  =================  =================  =================  =================

3 Logic change
==============

The estimate of about 6 gates and no flop, for the change as a whole, was
written before the derivation, which took 12 gates and no flop for five
changed sinks.

================================ ======== ==============================================
Sink                             Gates    Spares (island)
================================ ======== ==============================================
Flag data input                  4        NAND2, OAI22, AOI22 and INV (g0), the OAI22
                                          shared with the next two
Discard data input               2        NOR2, AND2 (g0)
``s_axis_tready`` data input     2        AOI22 (g1, 13.4 um from its output), NOR2 (g0)
DONE data input                  2        NOR2 x2 (c0)
DONE pending flag data input     2        AOI22, INV (c0)
================================ ======== ==============================================

The flag's register lost its inferred synchronous clear, so synthesis named
it ``$_DFF_P_`` instead of the layout's ``$_SDFF_PP0_``. The mapping needs
the layout's name, and the proof stopped undecided ("no relation between
the registers was found") until its copy carried synthesis's name, with
which it passed.

4 Results
=========

``make repair-signoff``::

  PASS  frozen       14 of 14 items passed, 129 s
  PASS  slack        57 of 57 items passed, 167 s
  PASS  equiv        6 of 6 items passed, 244 s
  PASS  bench        17 of 17 items passed, 359 s
  PASS  gatesim      24 of 24 items passed, 719 s
  PASS  mutants      2 of 2 items passed, 792 s
  OPEN  goals        8 of 9 items passed, 0 s
        fail cell_area_um2: 4475.7 (at most 4459) [open: ...]
  SIGNOFF OPEN mxu-reset-repair (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
  PASS  power        5 of 5 items passed          (shift workload)
  PASS  ir           2 of 2 items passed          (shift workload)

The figures against release 1.5 are listed below.

=====================================  ====================  ====================
Figure                                 Release 1.5 (run 32)  Release 1.5.1
=====================================  ====================  ====================
Cells added, moved, resized, removed   n/a                   0, 0, 0, 0
Nets rerouted                          n/a                   31
Setup slack, func / capture at SS      +50.9 / +43.9 ps      +50.9 / +43.9 ps
Hold slack, every mode and corner      +6.06 ps              +6.06 ps
Rewired nets, worst setup / hold       n/a                   +86.2 / +17.8 ps
Power, six-pass / shift window         41.81 / 8.79 mW       41.81 / 8.80 mW
Standard cell area                     4,475.7 um2           4,475.7 um2
Mutants, default draw                  29/30, 20/20          29/30, 20/20
=====================================  ====================  ====================

Every own check passed but the two that fail on release 1.5 too: the root
mux delays (9 of 9 muxes in every mode and corner) and the hold budget
(618 port buffers, 513 on the ring inputs, 1,098 with the hold cells). The
spare check counted the 12 spares in use, the masks M6 to M9 and V5 to V9
are unchanged, the rewired paths keep +86.2 ps of setup and +17.8 ps of
hold at worst, the proof of the edited netlist passed and that of the
release 1.5 RTL against it failed as it must, the mode change simulation
passed at TT, SS and FF, and the scan shift, reset and MASK_ALL checks
passed. Each bad input failed as expected.

The views of release 1.5.1 were built and read back: the abstract equals
release 1.0's (LEF COMPARE PASS), the model check lies within 1.48 ps of
flat timing (capture SS, ``scan_out[1]``), and the spare cell list of 744
cells, 12 of them marked used, read back. The whole run of the shift
configuration, recorded, gave::

  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS mxu-reset-repair-shift: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with 8.80 mW of shift power (at most 9.19 mW) and a static drop of 0.29%.
The release run ended as the open goal makes it::

  FAIL  goals        8 of 9 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF FAIL mxu-reset-repair (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

5 Hand mutants
==============

The sign-off draws picked no mutant in the repaired lines, so seven were
written by hand and run with ``reset_repair``, ``reset_core``,
``reset_ctrl``, ``three_pass`` and ``registers``. Four were caught: the
flag cleared by a core reset alone, by either reset, or never, and DONE
raised in the finish phase while a drain is still running. Three survive,
all in DONE's pending flag: the request without the pending flag, the
pending flag's old clear condition, and the raise without the
acknowledge. At the edge that ends a job both DONE and its acknowledge are
low, because the acknowledge falls within five core_clk cycles of the
previous DONE and a job lasts thousands, so the repaired design never sets
the pending flag and no test at the ports can see these three. The flag
stays, since its register is in the base layers and it keeps the form of
the other two event handshakes. The mutants were run from a scratch copy
of the sources and are not part of the build.

6 Fresh clone
=============

A fresh clone of commit ``e8ff354`` beside the documents, with an empty
build folder, then ran ``make repair-signoff`` alone in 42 minutes. It
built every layout that release 1.5.1 needs and gave the same verdict,
``SIGNOFF OPEN mxu-reset-repair (not signed off): 28 passed; open:
goals``, with the same figures, so ``runs/signoff.csv`` did not change.
Its own checks gave the same results but one: the bad input run of the
testbench found no folder for its log, which only ``make repair-sim``
creates, and failed for that reason. The target makes the folder since
commit ``bac9408``, and the same clone, brought to that commit, ran it
again: ``case: BENCH FAIL (6 errors)``.

7 Not run
=========

``make signoff`` of all eight configurations was not run, since no script
of releases 1.0 to 1.5 changed, and releases 1.0 to 1.5 carry the figures
of run 32. The second mutant draw (``--seed 2``) was not run.
