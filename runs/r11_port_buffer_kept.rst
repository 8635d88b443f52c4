.. =============================================================================
.. r11_port_buffer_kept.rst
.. scan_en port buffer kept, first whole sign-off of the new outline
.. =============================================================================

====================================================================
Run 11: scan_en port buffer kept, first whole sign-off of the new outline
====================================================================

1 What was run
==============

A buffer was put at the scan_en port in the scan stitch. In run 10 the
repair after the tree removed it again as a buffer on an untimed net, and
that layout gave the same ECO and flow figures as run 8::

  [INFO RSZ-0059] Removed 962 buffers.

In run 11 the buffer is marked so that the repair keeps it. The layout was
rebuilt from global placement and the whole sign-off ran on it
(``make signoff``), with the shift workload's power and drop and the
project's own checks.

2 Results
=========

Every check of the sign-off command passed but three::

  ERROR power        0 of 1 items passed, 683 s
          error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero
  FAIL  record       12 of 19 items passed, 0 s
  SIGNOFF FAIL mxu (not signed off): 26 passed; failed: power, ir, record

The register files had been given an added power of zero, since their
Liberty power is over the estimate, and the command takes zero as an error.
They now have no entry. With that change, power and drop were run alone on
the same layout (``--only power,ir``) and passed. The record check failed
because the recorded figures were those of run 5, in the old outline. The
figures are listed below.

=====================================  ===========================
Figure                                 Run 11
=====================================  ===========================
Setup slack, func SS                   +55.8 ps
Setup slack, capture SS                +36.5 ps
Hold slack, worst (capture FF)         +4.6 ps
Placed cells                           31,459 (run 5: 35,951)
Standard cell area                     4,630 um2 (run 5: 5,006)
Utilization                            60.0%
Router violations                      0
Power, six-pass window                 43.07 mW, 25.16 mW of macros
Static drop, functional                1.32% (9.27 mV)
Power, shift window                    9.16 mW
Static drop, shift                     0.27% (1.92 mV)
Test-mode hold buffers (ECO)           545
Functional hold buffers (ECO)          1,045
=====================================  ===========================

The project's own checks passed on the routed layout: outline 52.06% at the
start, pair gap 8.000 um, ring columns 14.04 and 14.05 um, 16 chains of 383
to 384 flops, SLVT 2.2%, taps 212.8, 425.0 and 638.5 ps at TT, scan shift
through all chains at three corners and the four-state reset check.

3 Notes
=======

The worst hold slack of 4.6 ps is thinner than run 5's 9.7 ps, since the
ECO no longer pads ends that meet hold. The capture ECO at FF still adds
409 buffers on port paths, most on the ring inputs, where the port
reference follows the test clock's mean.
