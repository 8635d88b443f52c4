.. =============================================================================
.. r25_spares_irq_closure.rst
.. Releases 1.4 and 1.4.1 alone from a clean checkout, their release runs
.. =============================================================================

===========================================================================
Run 25: releases 1.4 and 1.4.1 signed off alone from a clean checkout
===========================================================================

1 What was run
==============

A fresh clone of commit ``296dbc0`` with an empty build folder ran ``make
spares-signoff``, which built the release 1.0 layout up to the placement
whose pins release 1.4 keeps, the release 1.1 ECO layout that its frozen
check starts from, the release 1.1 netlist and the release 1.4 layout, and
then the sign-off runs and own checks of release 1.4, recording its
figures. The same clone, brought to commit ``a9608b6`` (which changes no
script of the release 1.4 layout), ran ``make irq-signoff``: the patched
synthesis, the logic change, the edit, the route and the final database of
release 1.4.1, its sign-off runs with its figures recorded, and its own
checks. The recorded figures were committed in ``b337a4c``. The clone, moved
beside the repository's documents so that the lock check could find them,
then ran the release runs of both configurations and whole runs of both
shift configurations, recorded.

The layouts of the clean clone equal those of runs 23 and 24: the final
DEFs without their headers and the final netlists are identical.

2 Results
=========

``make spares-signoff`` (commit ``296dbc0``)::

  SIGNOFF PASS mxu-spares: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  PASS  power        5 of 5 items passed          (shift workload)
  PASS  ir           2 of 2 items passed          (shift workload)

Its own checks passed but one: the spare check's first bad input read the
placement of release 1.2, which this target does not build, and failed for
want of the file rather than for the missing islands. The bad input is now
the placed release 1.0 layout (commit ``08e8dd1``), and ``make
spares-checks`` in the same clone at ``a9608b6`` passed every check.

``make irq-signoff`` (commit ``a9608b6``)::

  SIGNOFF PASS mxu-irq-mask: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  PASS  power        5 of 5 items passed          (shift workload)
  PASS  ir           2 of 2 items passed          (shift workload)

and every own check passed: floorplan and scan, tap delays, scan shift
through the 16 chains at TT, SS and FF, the four-state reset check of the
patched RTL and the netlist, the spare cell check with the ten spares in
use, the clock trees at SS, TT and FF, the hold cells by class, the mask
list (M6 to M9 and V5 to V9 unchanged) and the rewired nets' paths. The
lock check was not applicable in the clone's first folder, which had no
documents beside it.

Release runs, from the clone at commit ``b337a4c`` beside the documents::

  SIGNOFF PASS mxu-spares: 30 passed; not applicable: antenna, rebuilt, levels, faults     (--release)
  SIGNOFF PASS mxu-irq-mask: 30 passed; not applicable: antenna, rebuilt, levels, faults   (--release)

with the record check holding each to the figures recorded above (20 of
20 items) and the goals::

  pass power_mw 41.911 (at most 42.5)                     mxu-spares
  pass cell_area_um2 4456.7 (at most 4550)                mxu-spares
  pass hold_slack_ns 0.006053 (at least 0.004)            mxu-spares
  pass setup_slack_func_SS_ns 0.052202 (at least 0.04)    mxu-spares
  pass cells_added 0 (at most 0)                          mxu-irq-mask
  pass nets_rerouted 29 (at most 40)                      mxu-irq-mask
  pass hold_slack_ns 0.006053 (at least 0.004)            mxu-irq-mask
  pass setup_slack_func_SS_ns 0.052204 (at least 0.04)    mxu-irq-mask

Whole runs of both shift configurations, recorded::

  SIGNOFF PASS mxu-spares-shift: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mxu-irq-mask-shift: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  pass power_mw 8.787 (at most 9.19)                      mxu-spares-shift
  pass power_mw 8.7886 (at most 9.19)                     mxu-irq-mask-shift

with static drops of 0.28% in both.

The four-state check that MASK_ALL is known and 0 after reset
(``irq-reset-mask``, added after ``a9608b6`` because the locked reset bench
checks ``irq`` alone, which is 0 after reset whatever MASK_ALL holds) ran on
the identical layout in the working build: it passed on the patched RTL and
on the netlist, and failed on an RTL whose MASK_ALL has no reset.

3 Continuous integration
========================

A dry run of ``.ci/run`` in a fresh clone of ``296dbc0`` with an empty HOME,
the function checks and the layouts in two groups, passed 20 steps and
failed one, the spare check's bad input on release 1.2's placement, in 23
minutes 14 seconds while two sign-off runs shared the machine. With the
case moved to release 1.0's placement and the steps in three groups
(``08e8dd1``), a dry run of ``a9608b6`` passed all 21 steps in 15 minutes 6
seconds while the clean sign-off of release 1.4.1 shared the machine.

4 Not run
=========

The clean ``make signoff`` of all six configurations, which holds releases
1.0 to 1.3 to the figures of run 22 and records releases 1.4 and 1.4.1, has
not been run. Until it is, the release does not meet its rule that one
clean run signs off all six.
