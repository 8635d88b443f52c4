.. =============================================================================
.. r09_clock_gates_moved_up.rst
.. Late clock gates moved up their tree, withdrawn
.. =============================================================================

===============================================
Run 9: late clock gates moved up, withdrawn
===============================================

1 What was run
==============

To clock the ring input registers earlier, run 8 was rebuilt from the
clock tree with one more step: every clock gate whose registers lay over
10 ps behind the mean of their tree at SS was moved up one level of the
tree, at most twice. Two gates qualified, those of ring data group 7 in
both stages (20.7 and 10.8 ps behind)::

  Clock gate u_ring_in.data_group\[7\].u_clock_gate.u_icg: 20.7 ps behind its tree, moved up to clknet_leaf_0__06686_

2 Results
=========

The hold buffers of runs 8 and 9 are compared below.

=================================  ===========  ===========
Figure                             Run 8        Run 9
=================================  ===========  ===========
ECO, func                          1,147        898
ECO, shift and capture             443          690
Hold cells in the final layout     3,404        3,399
=================================  ===========  ===========

3 Diagnosis
===========

At SS and with estimated wires, only one of the eight ring input gates lay
far behind its tree. The gain in func was lost again in capture, where the
port reference follows the test clock's own mean. The step was withdrawn,
and run 8's tree stands.
