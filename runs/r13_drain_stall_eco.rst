.. =============================================================================
.. r13_drain_stall_eco.rst
.. Functional ECO of the drain stall event, first layouts
.. =============================================================================

=====================================================
Runs 13 and 14: drain stall ECO, release 1.1 layout
=====================================================

1 What was run
==============

Release 1.1 adds the drain stall event to the routed database of release 1.0
(run 12) as a functional ECO (specification, section 12). Each run took the
patched RTL through the frozen synthesis script, derived the logic change,
applied it to the routed 1.0 database with ``flow/eco_function.tcl``, timed
it at global route (``make eco-grt``), routed it, repaired every mode at SS
and FF with the 1.0 ECO scripts and the start cells kept, and wrote the final
database and GDS as the variant ``drain_stall``. Run 13 was judged by the
sign-off command's frozen, equivalence and structure checks, and run 14 by
every check outside the function group, whose testbench was still being
written.

2 Logic change
==============

A first derivation compared the two netlists by the structure of each
register's fan-in and found 2,956 changed registers and 12,054 new cells.
Synthesis restructures logic far from the change, in the sequencer counters
and element datapaths among others, while keeping its function. The
derivation was changed to compare values in a random simulation of both
netlists with the same register, port and macro values (8,192 patterns),
which left the registers that the patch changes and nothing else::

  Registers added: 18, removed: 0, kept with a new fan-in: 4
  Sinks rewired: 4
  Cells added: 106 (18 registers)

3 Run 13: a reused net of the wrong polarity
============================================

The frozen and equivalence checks of run 13 failed::

  FAIL  frozen       4 of 6 items passed
        fail placement: 7 changes: _26367_ (removed), _26368_ (removed), ...
        fail clock_tree: 18 changes: u_csr.drain_stall_ack$_SDFF_PP0_ (added), ...
  FAIL  equiv        5 of 6 items passed
        fail registers: 4 of 6186 registers' next states differ from the synthesised netlist:
             u_csr.drain_stall_ack, u_csr.events[4], u_csr.irq_enable[4], u_csr.s_axil_rdata[4]

The frozen failures were the seven gates of the old read data and interrupt
cones, which the change leaves without a load and removes, and the 18 new
flops on the trees. Both are intended and were listed under ``except`` with
their reason. The equivalence failure was a fault of the change. New cells
reused a layout net that had the name and structure of the frozen netlist's
inverted control reset, but the layout's repair had rebuilt the inverter
chain behind that name, so the layout net carried the reset itself. The four
registers fed by it took their reset with the wrong polarity::

  patched:  NOR2(A=INV(INV(INV(u_ctrl_reset_sync.u_sync_flop_1/QN))), B=u_drain.stall_event/QN)
  layout:   NOR2(A=INV(INV(u_ctrl_reset_sync.u_sync_flop_1/QN)), B=u_drain.stall_event/QN)

The derivation now simulates the routed layout too, and reuses a layout net
only where it gives the same values as the frozen net of that name.

4 Run 14: ECO layout
====================

The change of run 14 adds 88 logic cells and 18 flops, all in shift group g3.
The new cells were legalized at most 8.8 um from the mean place of their
neighbours, and no start cell moved. The new flops hang on leaves of the
core_clk group 3 tree and the ctrl_clk tree, whose buffers stand 1.2 to 27.3
um away, and went into chains 11 to 14. At global route the slack through the
new cells was +266 ps setup (``m_axis_tready`` to the stall count) and +58
ps hold, and the design as a whole +38.8 and +23.2 ps at SS with global
route parasitics. The timing repair added 12 hold buffers, all in capture at
FF: 7 on load port paths, 2 on the ring inputs and 3 at new control and
drain flops. The other five steps found nothing to repair.

The sign-off command on every check outside the function group passed all
but two. The goals check lacked the bench figure, since the bench was not
run, and the record check had no recorded row of ``mxu-drain-stall`` yet::

  PASS  frozen       7 of 7 items passed
        note: placement: frozen.except allows 7 changes
        note: clock_tree: frozen.except allows 18 changes
  PASS  equiv        6 of 6 items passed
  PASS  slack        51 of 51 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
        pass cells_added: 118 (at most 500)
        pass cells_moved: 0 (at most 0)
        pass nets_rerouted: 260 (at most 1000)

5 Figures
=========

The sign-off figures of the 1.0 layout (run 12) and of the ECO layout of
run 14 are compared below. Slack is in ps.

=====================================  ==================  ==================
Figure                                 Release 1.0         Run 14
=====================================  ==================  ==================
Setup, func SS / FF                    +55.8 / +376.2      +55.7 / +376.2
Setup, shift SS / FF                   0.0 / 0.0           0.0 / 0.0
Setup, capture SS / FF                 +36.5 / +134.8      +36.3 / +136.1
Hold, func SS / FF                     +23.0 / +7.6        +23.0 / +6.3
Hold, capture SS / FF                  +17.4 / +4.6        +19.1 / +6.3
Cells added / removed / moved          n/a                 118 / 7 / 0
Nets rerouted                          n/a                 260
Hold buffers added by the ECO          n/a                 12
Standard cell area                     4,630 um2           4,645 um2
Wire length                            272,799 um          273,687 um
Power, six-pass window                 43.1 mW             43.1 mW
Static drop, functional (VSS)          1.32%               1.32%
Scan flops in chains                   6,134               6,152
Chain lengths                          383 to 384          383 to 391
Group shares g0 / g1 / g2 / g3         24.9 / 24.3 /       24.9 / 24.3 /
                                       24.3 / 26.4%        24.3 / 26.6%
=====================================  ==================  ==================

6 Not checked here
==================

The function group (design, bench, coverage, mutants) and the gate-level
runs were not part of run 14. They ran on the final bench in run 15.
