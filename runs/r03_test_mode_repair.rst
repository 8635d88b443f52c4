.. =============================================================================
.. r03_test_mode_repair.rst
.. Test-mode hold repair and port buffers
.. =============================================================================

=========================================
Run 3: test-mode hold repair, port buffers
=========================================

1 What was run
==============

Run 2's layout was rebuilt with buffers on every input port, a slew repair of
the scan enable trees, and a post-route ECO stage that repairs hold against
the shift and capture constraints at SS and FF. Sign-off timing, electrical,
clock and layout checks were run on it.

2 Results
=========

The sign-off items that run 2 failed are compared below.

==============================  =====================  ===================
Item                            Run 2                  Run 3
==============================  =====================  ===================
Scan enable slew (SS)           1908 pins, 589 ps      pass
Port buffers                    35 ports unbuffered    pass
Output hold, shift, SS          -139 ps                pass
Hold, capture, SS               -36 ps, 15 endpoints   pass
Setup, capture, SS              -3.4 ps                -13.7 ps
Electrical                      12 of 19               19 of 19
Slack items                     44 of 51               50 of 51
==============================  =====================  ===================

The ECO added 1,528 hold buffers and routed with no violations. Flow WNS fell
from +59 to +26 ps, because the hold buffers share the element region. The
layout checks passed: placement, grid, macros, routing (0 violations), power
54.7 mW on the six-pass workload, and IR 1.79% fed over the whole M9 pin
shapes (not yet at the bumps).

3 Remaining
===========

The one setup miss is ``scan_en`` into the group 0 retiming flop in capture,
which launches from the port at 1.6 ns and captures on the falling edge of
tap 0. A clock buffer on that flop's clock (ECO) was the next step. Port skew
failed in shift and capture, because the chain heads and tails and the scan
enable retiming flops sit on taps 200 ps apart by design; they are now listed
as registers clocked apart in the sign-off configuration.
