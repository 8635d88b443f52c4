.. =============================================================================
.. r08_port_hold_in_eco.rst
.. Port hold moved to the routed ECO, no padding
.. =============================================================================

================================================
Run 8: port hold in the routed ECO, no hold padding
================================================

1 What was run
==============

The fixes found in run 7 were put in and the layout was rebuilt from the
synthesized netlist. The flow's repair after the tree no longer sees hold
from the input ports, since that setting is made in the layout database
only. The ECO now runs six steps (func, shift and capture at SS and FF) with
a hold margin of -0.01 ps. Sign-off timing and electrical checks ran on the
routed layout.

2 Results
=========

The hold buffers of runs 7 and 8 are compared below. The counts come from
the flow logs, the ECO's own report, and a count of the hold cells in the
final database by the pins that they feed.

===================================  ===========  ===========
Figure                               Run 7        Run 8
===================================  ===========  ===========
Functional hold buffers, tree        4,315        1,387
Functional hold buffers, route       1,648        427
ECO, func (port class)               not run      1,146
ECO, shift and capture               1,389        443
Hold cells in the final layout       7,352        3,404
  on the ring inputs                 3,129        1,345
  on the load stream inputs          291          125
Setup slack, func, SS (sign-off)     +19.3 ps     +56.0 ps
Setup slack, capture, SS             +29.0 ps     +43.5 ps
Hold slack, worst (capture, FF)      +11.6 ps     +7.0 ps
===================================  ===========  ===========

The test-mode hold buffers went from 2,598 in run 5 and 2,198 in run 6 to
443, and what is left of them sits on ports (scan_out in shift, the ring
and load inputs in capture) and 26 functional paths::

  ECO shift SLOW: hold buffers by class: scan 0, functional 0, port 86
  ECO capture SLOW: hold buffers by class: scan 0, functional 10, port 52
  ECO capture FAST: hold buffers by class: scan 0, functional 16, port 282

All 51 slack items passed and the slew failure of run 7 was gone. One
electrical item still failed::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

3 Diagnosis
===========

The scan enable retiming flops now sit beside the clock root, a few microns
from the scan_en pin, and the flow buffers no input that is held by case
analysis. The earlier layouts had a repair buffer on that wire by chance.

The ring inputs still take about two hold buffers each in func. Read on the
routed layout before the ECO, at FF, the ring registers were clocked 38 ps
after the port reference in the worst case, with the clock gate and a long
leaf wire down the ring column on top of their group tree, and 367 of the
513 ring inputs missed hold by 10 to 20 ps.
