.. =============================================================================
.. r32_seven_configurations.rst
.. Releases 1.0 to 1.5 rebuilt and signed off in one clean make signoff
.. =============================================================================

===========================================================================
Run 32: all seven configurations in one clean ``make signoff``
===========================================================================

1 What was run
==============

A fresh clone of commit ``2ce2ca7``, beside the repository's documents so
that the lock check could find them, with an empty build folder, ran ``make
signoff SIGNOFF_JOBS=14`` from 15:50 to 17:53 (2 hours 3 minutes). It built
every layout itself, one after another, and signed off the seven
configurations in turn, each followed by its shift workload's power and
drop and the project's own checks on its layout. Releases 1.0 to 1.3 were
held to their recorded figures by the record check; releases 1.4, 1.4.1 and
1.5 recorded theirs (``SIGNOFF_RECORD_SPARES``, ``SIGNOFF_RECORD_IRQ`` and
``SIGNOFF_RECORD_CLOCKROOT`` are 1 by default).

The same clone then ran, one after another, ``make clockroot-handoff``,
``make clockroot-picture``, a whole run of
``signoff/mxu-clock-root-shift.toml`` with ``--record`` and a release run
of ``signoff/mxu-clock-root.toml``.

An earlier ``make signoff`` of commit ``158b851`` (run 30) was stopped in
the layout of release 1.3, after ``mxu``, ``mxu-drain-stall`` and
``mxu-recovery`` had passed: a script meant to stop it only before release
1.5, whose repair run 31 was changing, matched an earlier line of the log.
Its results are superseded by this run and have no record of their own.

2 Results
=========

::

  SIGNOFF PASS mxu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mxu-drain-stall: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS mxu-recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS mxu-900: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS mxu-spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mxu-irq-mask: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN mxu-clock-root (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
  PASS  power        5 of 5 items passed          (each of the seven shift workloads)
  PASS  ir           2 of 2 items passed          (each of the seven shift workloads)

Shift powers and static drops, against at most 2.4% drop::

  mxu               9.164 mW   0.274%
  mxu-drain-stall   9.186 mW   0.275%
  mxu-recovery      8.690 mW   0.271%
  mxu-900           8.873 mW   0.303%
  mxu-spares        8.787 mW   0.282%
  mxu-irq-mask      8.789 mW   0.282%
  mxu-clock-root    8.794 mW   0.294%

The six earlier configurations gave the figures of run 26: the record
check held releases 1.0 to 1.3 to them, and releases 1.4 and 1.4.1 wrote
the same values into ``runs/signoff.csv``, which did not change for them.

Release 1.5 recorded the figures of run 31b, the layout built in that
run's working folder from the same commit::

  pass setup_slack_func_SS_ns 0.050914 (at least 0.04)
  pass setup in capture at SS +43.9 ps (at least +30 ps)
  pass hold_slack_ns 0.00606 (at least 0.006)        capture FF
  pass power_mw 41.807 (at most 41.92)
  fail cell_area_um2: 4475.7 (at most 4459) [open]

The goals line quoted the pending reason of the clone's commit, which
still gave the figure of run 28; the committed reason now gives run 32's.

Every own check passed on each of the six earlier layouts, each with its
bad inputs failing as expected. On release 1.5 every own check passed but
the two open ones:

==============================  ==============================================
Check (release 1.5)             Result
==============================  ==============================================
Floorplan and scan              every item passed, 16 chains of 390 to 391
                                flops, 6,243 scan flops stitched
Spare cells                     2.02% (744 cells, 90.2 of 4,475.7 um2), 45
                                islands, 90 spare flops, no fault
Clock trees, SS / TT / FF       tree means 14.0, 10.5 and 8.2 ps apart
                                (at most 15), ring inputs 34.4 to 49.1 ps
                                ahead at SS (at most 57.5)
Root arcs                       no conditional arc at SS, TT and FF, on the
                                synthesized and the routed netlist
Mode change, TT / SS / FF       every group clock's pulses within the limits,
                                12 changes of ``scan_en`` at each corner
Function                        both RTL sets proved equal to the layout
                                netlist; the mux modules equal over 8 states
Hold budget                     FAIL: 618 port buffers on hold buffers (513
                                ring inputs), 480 + 618 = 1,098 with the hold
                                cells (open)
Root mux delays                 FAIL in every mode and corner, up to 13.9 ps
                                beyond the derates at SS (open)
==============================  ==============================================

Release 1.5 after the sign-off::

  handoff      model check within 1.47 ps of flat timing in every mode and corner
               LEF COMPARE PASS (abstract equal to release 1.0's)
               spare cell list: 744 cells read back, no instance, master or place differing
  SIGNOFF PASS mxu-clock-root-shift: 29 passed; not applicable: antenna, rebuilt, levels, faults, record   (whole, --record)
  SIGNOFF FAIL mxu-clock-root (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults   (--release)

The release run fails on the open cell area goal, which the release bars
do not let stand open; its record check held the other 20 figures to this
run. The whole shift run gave 8.794 mW against at most 9.19 mW.

The layout picture is ``runs/images/mxu_clockroot_layout.png``.

3 Not run
=========

The second mutant draw (``--seed 2``) and the release runs of the six
earlier configurations, which run 26 made on the same layouts.
