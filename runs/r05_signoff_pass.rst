.. =============================================================================
.. r05_signoff_pass.rst
.. Recorded whole sign-off run, SIGNOFF PASS
.. =============================================================================

==================================
Run 5: recorded sign-off, mxu
==================================

1 What was run
==============

The supply check of the placed design failed at global placement, because
the chain gates, lockup latches and scan enable buffers that the stitch adds
had no supply connections until a later stage::

  FAIL  supply pins connected        776 open supply pins
        scan_in_gate_0/VDD is not on a POWER net

The stitch now connects them itself, and the layout was rebuilt from
placement (``make gds sources offsets``). The new global placement moved the
chain order, so the list of registers clocked apart was written again. The
whole sign-off command then ran on ``signoff/mxu.toml`` with ``--record``,
and the shift workload's power and drop ran on ``signoff/mxu-shift.toml``.

2 Results
=========

The verdict lines of both runs::

  SIGNOFF PASS mxu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  power        5 of 5 items passed        (mxu-shift)
  PASS  ir           2 of 2 items passed        (mxu-shift)

Runs 4 and 5 are compared below.

==============================  =================  =================
Figure                          Run 4              Run 5
==============================  =================  =================
Test-mode hold buffers (ECO)    1,919              2,598
Setup slack, func SS            +71.6 ps           +37.3 ps
Setup slack, capture SS         +33.5 ps           +32.0 ps
Hold slack, worst               +9.9 ps            +9.7 ps
Placed cells                    35,916             35,951
Power, six-pass window          55.2 mW            55.2 mW
Static drop, functional         1.40% (9.8 mV)     1.40% (9.8 mV)
Static drop, shift              not run            0.28% (1.9 mV)
Power, shift window             not run            9.7 mW
Open supply pins after GP       776                0
==============================  =================  =================

The figures now stand in ``runs/signoff.csv``. The project's own checks
passed on the routed database (``make checks``)::

  PASS  wires          37577 routed signal nets, 0 with wires above M7
  PASS  slvt           2.9% of 35951 cells (1059), allowed 32%
  PASS  tap 1 at TT  216.2 ps against 200 ps, +8.1%, allowed 15%
  PASS  tap 3 at TT  645.7 ps against 600 ps, +7.6%, allowed 15%
  SCAN SHIFT PASS: 6400 bits through 16 chains      (TT, SS and FF tap delays)
  RESET X PASS: 286 output samples known            (RTL and netlist)

The clock trees of the extracted layout at SS (``make clock-report
CLOCK_STAGE=6_final``) are balanced across the groups within 32 ps of mean
insertion, and the control registers sit between them::

  tree       sinks       count    min ps   mean ps    max ps  skew ps
  control    registers     106     249.9     250.5     251.3      1.4
  group_0    macros          6     197.1     206.6     212.7     15.6
  group_0    registers    1532     241.7     252.6     260.1     18.3
  group_1    registers    1492     240.6     246.9     254.1     13.5
  group_2    registers    1492     241.7     244.0     247.0      5.3
  group_3    macros          4     236.5     246.1     254.2     17.7
  group_3    registers    1516     252.4     262.8     273.1     20.7

At TT the group register means are 186.0, 179.8, 182.7 and 194.8 ps and the
control registers 183.9 ps. The macros are clocked ahead of their groups,
which covers their input hold.

The drop maps of VSS, the worse rail in both workloads, are written by
``make ir-maps`` (``scripts/ir_map.py``) from the sign-off runs' voltage
files.

.. image:: images/r05_ir_func_VSS.png
   :width: 600
   :alt: VSS drop, functional six-pass workload, run 5

.. image:: images/r05_ir_shift_VSS.png
   :width: 600
   :alt: VSS drop, shift workload, run 5

3 Notes
=======

Functional setup slack fell by 34 ps, because the new placement gave the
capture ECO 679 more hold buffers in the element region. It is still met at
every corner. Power and drop rest on the macros' typical-only Liberty and are
estimates. DRC ran on 42 of the die's 210 windows. The shift variant ran
only its power and drop, since every other check equals the functional run.
