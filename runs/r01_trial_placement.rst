.. =============================================================================
.. r01_trial_placement.rst
.. First synthesis and placement of the full design
.. =============================================================================

=============================
Run 1: trial netlist, placed
=============================

1 What was run
==============

The full RTL at ``COLS = 2`` was synthesized at the slow corner with three
thresholds and taken through floorplan, scan-flop swap, global placement,
chain stitching and detailed placement (``make place``). The outline was
computed from 52% starting utilization. The north macro band (two 14 um ring
columns, three operand pairs and two accumulator pairs with their channels)
needs 201 um of width, so the core came out at 201 x 73 um, an aspect ratio
of 2.76:1.

2 Results
=========

The synthesis and placement figures are listed below.

=============================  ==================================
Item                           Value
=============================  ==================================
Synthesized cells              24,344 standard cells (6,142 registers)
                               and 10 macros, 24,354 instances
Synthesized cell area          3,511 um2, plus 4,096 um2 macros
Placed cells                   27,913, plus 1,661 taps and endcaps
Scan flops                     6,134 in 16 chains of 383 to 384
Group shares                   24.9 / 24.3 / 24.3 / 26.4%
Setup WNS at SS, ideal clocks  +97 ps, TNS 0
Hold at FF before repair       -3.3 ps (register file write data)
IR drop at floorplan           1.91% (VDD, bumps centred)
=============================  ==================================

The twelve worst setup paths all run inside the elements, from the stage-1
operand registers into the stage-2 product registers, 24 to 31 cells deep::

  g_row[1].g_column[1].u_element.s1_a[8]  ->  s2_product[14]   +97.3 ps  29 stages
  g_row[0].g_column[0].u_element.s1_b[8]  ->  s2_product[14]  +103.3 ps  29 stages

No RTL change was needed for timing: placed WNS is well inside the aim of
-62 ps (5% of the period).

3 Decisions
===========

The synthesized design is about half the planned 48,000 instances. ``COLS``
is already at its upper bound of 2, which comes nearest to that count, and no
logic was added to reach a size.

At 2.76:1 the logic band under the macros was only about 31 um tall, and the
513 ring wires crossed the whole of it. An IR case with a single bump row on
the die read 2.46%, over the limit. The outline was therefore held at 2.2:1
(201 x 91.5 um core), which lowers the starting utilization to 41% (run 2).
