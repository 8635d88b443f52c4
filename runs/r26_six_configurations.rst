.. =============================================================================
.. r26_six_configurations.rst
.. Releases 1.0 to 1.4.1 rebuilt and signed off in one clean make signoff
.. =============================================================================

===========================================================================
Run 26: all six configurations in one clean ``make signoff``
===========================================================================

1 What was run
==============

A fresh clone of commit ``d032d02``, beside the repository's documents so
that the lock check could find them, with an empty build folder:

1. The layouts were built first, four independent chains side by side, each
   in its own make process (releases 1.0 then 1.1; 1.2; 1.3; 1.4 then
   1.4.1), after one make process had built their shared inputs (the
   release 1.0 placement whose pins the later layouts keep, and the three
   netlists). A first try with one make of three jobs failed within a
   minute: the jobs reach the flow's own make, whose floorplan stages then
   ran side by side inside one variant, and the copy of the power grid
   database ran before that database was written. This step only orders
   the builds; the make rules and flow are the committed ones, and ``make
   signoff`` alone builds the same layouts one after another.
2. ``make signoff SIGNOFF_JOBS=14`` then ran the sign-off of the six
   configurations one after another, each followed by its shift workload's
   power and drop and the project's own checks on its layout. Releases 1.0
   to 1.3 were held to their recorded figures by the record check; releases
   1.4 and 1.4.1 recorded theirs (``SIGNOFF_RECORD_SPARES`` and
   ``SIGNOFF_RECORD_IRQ`` are 1 by default).
3. The release runs of ``signoff/mxu-spares.toml`` and
   ``signoff/mxu-irq-mask.toml`` followed in the same clone, then whole
   runs of ``signoff/mxu-spares-shift.toml`` and
   ``signoff/mxu-irq-mask-shift.toml`` with ``--record``, one run at a
   time, from 01:02 to 02:24.

The six final DEFs, without their headers, equal those of the working build
from which runs 22 to 25 were made. The recorded figures of releases 1.4
and 1.4.1 equal those of run 25: ``runs/signoff.csv`` was rewritten with
the same values and did not change.

2 Results
=========

``make signoff`` (commit ``d032d02``), from 21:42 to 00:51 (3 hours 9 minutes; the layouts took 8 minutes before it)::

  SIGNOFF PASS mxu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mxu-drain-stall: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS mxu-recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS mxu-900: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS mxu-spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mxu-irq-mask: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  PASS  power        5 of 5 items passed          (each of the six shift workloads)
  PASS  ir           2 of 2 items passed          (each of the six shift workloads)

Every line of the shift workloads' power and drop passed (5 of 5 and 2 of
2 items each), with these shift powers and static drops (VDD / VSS), all against at most
2.4%::

  mxu               9.164 mW   0.274% / 0.238%
  mxu-drain-stall   9.186 mW   0.275% / 0.238%
  mxu-recovery      8.690 mW   0.271% / 0.205%
  mxu-900           8.873 mW   0.303% / 0.216%
  mxu-spares        8.787 mW   0.282% / 0.212%
  mxu-irq-mask      8.789 mW   0.282% / 0.212%

The shift power goals of releases 1.2 to 1.4.1 are judged by whole runs of
their shift configurations (section 1, step 3, and runs 19, 22 and 25),
since ``make signoff`` runs those configurations for power and drop only. Every own check passed on each layout: the
floorplan and scan check, the tap delays, scan shift through the 16 chains
at TT, SS and FF, the four-state reset check of the RTL and the netlist
(with MASK_ALL known after reset on release 1.4.1), the clock trees at SS,
TT and FF, the hold cells by class, the spare cell check on both new
layouts, the mask list of release 1.4.1 and its rewired nets' paths, each
with its bad inputs failing as expected.

The goals::

  pass cells_added 118 (at most 500)                      mxu-drain-stall
  pass cells_moved 0 (at most 0)                          mxu-drain-stall
  pass nets_rerouted 260 (at most 1000)                   mxu-drain-stall
  pass power_mw 41.737 (at most 42)                       mxu-recovery
  pass cell_area_um2 4374.9 (at most 4450)                mxu-recovery
  pass hold_slack_ns 0.004361 (at least 0.004)            mxu-recovery
  pass setup_slack_func_SS_ns 0.054702 (at least 0.04)    mxu-recovery
  pass power_mw 46.991 (at most 48.5)                     mxu-900
  pass cell_area_um2 4450.8 (at most 4600)                mxu-900
  pass hold_slack_ns 0.00596 (at least 0.004)             mxu-900
  pass setup_slack_func_SS_ns 0.038838 (at least 0.025)   mxu-900
  pass power_mw 41.911 (at most 42.5)                     mxu-spares
  pass cell_area_um2 4456.7 (at most 4550)                mxu-spares
  pass hold_slack_ns 0.006053 (at least 0.004)            mxu-spares
  pass setup_slack_func_SS_ns 0.052202 (at least 0.04)    mxu-spares
  pass cells_added 0 (at most 0)                          mxu-irq-mask
  pass nets_rerouted 29 (at most 40)                      mxu-irq-mask
  pass hold_slack_ns 0.006053 (at least 0.004)            mxu-irq-mask
  pass setup_slack_func_SS_ns 0.052204 (at least 0.04)    mxu-irq-mask

The frozen checks found 0 changes in every item: the ECO of release 1.1
against release 1.0, releases 1.2, 1.3 and 1.4 against the routed release
1.1 layout (ports, pins, pin order, outline), and release 1.4.1 against the
routed release 1.4 layout (base layers, ports, pins, pin order, outline and
each held mask). The mask list of release 1.4.1 names no changed cell and
wires changed on M1 to M5 and V1 to V4 only, on 29 nets.

The record check held ``mxu``, ``mxu-drain-stall``, ``mxu-recovery`` and
``mxu-900`` to the figures of runs 15, 19 and 22 (no figure missing, none
unmeasured). Mutants: 29 of 30 and 20 of 20 (default draw) in each of the
six.

Release runs::

  SIGNOFF PASS mxu-spares: 30 passed; not applicable: antenna, rebuilt, levels, faults     (--release)
  SIGNOFF PASS mxu-irq-mask: 30 passed; not applicable: antenna, rebuilt, levels, faults   (--release)
  SIGNOFF PASS mxu-spares-shift: 29 passed; not applicable: antenna, rebuilt, levels, faults, record   (whole, --record)
  SIGNOFF PASS mxu-irq-mask-shift: 29 passed; not applicable: antenna, rebuilt, levels, faults, record   (whole, --record)

The record check of both release runs held every recorded figure (20 of 20
items each), and the goals passed at the figures above. The whole shift
runs gave 8.787 mW (release 1.4) and 8.789 mW (release 1.4.1) against at
most 9.19 mW, with static drops of 0.282% and 0.212% (VDD / VSS); their
recorded figures equal those of run 25, so ``runs/signoff.csv`` did not
change.

Hand-off views, in the same clone after the sign-off runs (``make
spares-handoff`` and ``make irq-handoff``): every view built, the
abstracts equal release 1.0's (LEF compare passed), the model check within
1.39 ps (release 1.4) and 1.38 ps (release 1.4.1) of flat timing in every
mode and corner, the chain descriptions read back (16 chains, no fault) and
the spare cell lists read back (745 cells, no instance, master or place
differing; the bad list with one master changed failed as expected).

The layout is the one pictured in ``runs/images/r23_layout_spares.png``
(the final DEFs are identical).

3 Not run
=========

The second mutant draw (``--seed 2``) was not part of this run; its results
stand from runs 15 and 24. CI was not run again for this run, which
changes records and documents only.
