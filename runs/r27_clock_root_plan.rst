.. =============================================================================
.. r27_clock_root_plan.rst
.. Plan trial and first layout of release 1.5
.. =============================================================================

===========================================================
Run 27: plan trial and first layout of release 1.5 (clock root)
===========================================================

1 Plan trial
============

Release 1.5 rebuilds each of the nine root muxes from two NAND2x1, one
NAND2x2 and the select inverter (specification, section 17). Before the
first routed layout, the patched RTL was synthesized with the copy of the
synthesis script that holds every mux cell, and laid out through the clock
tree with release 1.4's clock schedule. That database and release 1.4's
were timed with placement-estimated wires, one mode and corner a session.

The first table gives the largest spread through one mux (late less early
delay, ps) and the allowance of the derates (early times 1.05/0.95 less
early, and 0.5 ps for slew), from ``scripts/root_mux_delays.tcl``.

======== ====== ================= ================= =================
Mode     Corner Release 1.4 AO22  Release 1.5 NAND  Allowance, worst
======== ====== ================= ================= =================
func     SS     22.5              18.2              4.8
func     FF     11.1              8.7               2.6
shift    SS     22.5              13.9              4.9
shift    FF     11.2              6.2               2.7
capture  SS     23.4              19.1              4.9
capture  FF     11.8              8.1               2.7
======== ====== ================= ================= =================

The NAND mux halves the spread of the test muxes, but none of the nine
muxes lies within the derates. A diagnosis in a scratch folder, not part of
the flow, timed the same databases with copies of the kit's Liberty whose
``rise_capacitance_range`` and ``fall_capacitance_range`` lines were taken
out. Release 1.5 then lay within the allowance in ``func`` and ``shift``,
and within 4.5 ps at SS in ``capture``, where the timed select's slews join
the clock's at the first-stage outputs. Release 1.4 kept 18 to 19 ps at SS.
Every input pin of the kit has such a range (NAND2x2 pin B 1.04 to
1.91 fF), and the timer loads it at its low end early and its high end
late.

The second table gives the hold of the input ports at FF, with every port
buffer at the master that placement chose (``scripts/port_hold_trial.tcl``).

================= ============ ================== ==================
Ports             Mode         Release 1.4        Release 1.5
================= ============ ================== ==================
Ring inputs (513) func         worst -38.7 ps     worst -14.0 ps
                               219 below 0        476 below 0
Ring inputs (513) capture      worst -49.9 ps     worst -23.3 ps
                               513 below 0        513 below 0
Other inputs      func         worst -17.7 ps     worst -31.7 ps
                               65 below 0         73 below 0
Other inputs      capture      worst -29.0 ps     worst -40.9 ps
                               97 below 0         101 below 0
================= ============ ================== ==================

The worst ring path gains 25 ps, but the bulk of the ring inputs stays
below zero, because the placement estimate puts the ring registers 46 ps
behind the port reference at FF (run 16) and the remaining early and late
spread of the whole clock path is not the mux's. The goals of
``signoff/mxu-clock-root.toml`` were written from the plan before the
first route: setup at SS +40 ps in ``func`` and +30 ps in ``capture``, hold
+6 ps, power 41.92 and 9.19 mW, cell area 4,459 um2. The clock lead kept
release 1.4's rule for the first layout.

2 First layout
==============

The layout of the synthesized netlist stopped twice before it routed, and
each stop was mended in the release 1.5 copies:

- The tree builder put five buffers between cells of the muxes, so
  ``u_func_mux_0`` had two output nets and the tree balance could not find
  its root. The release 1.5 tree hook takes out any tree buffer whose chain
  ends only on cells of the same mux.
- On the first routed layout the spare cell check failed three items. The
  spare port list of release 1.4 still named ``s_axil_wdata[31]`` and
  ``s_axil_wstrb[3]``, which release 1.5 reads (the check's copy now lists
  the 16 unread bits). A spare flop was resized to SDFHx2 by the repair
  after the tree (the spare flops are now held during that repair). The
  flops of islands g17 and g26 were on ``group_clk[3]`` where seven of
  the eight nearest registers of the final layout are on another group,
  since the vote at global placement was close and the legalizer moved the
  registers (such an island now moves up to 2.2 um to a clearer vote).

The second layout passed every carried-over check but the clock trees
(means 16.4 ps apart at SS, over 15 ps), and the whole sign-off run gave
the figures below.

===================================== ================ ================ ==================
Figure                                Release 1.4      Goal             Run 27
===================================== ================ ================ ==================
Setup slack, ``func`` at SS           +52.2 ps         +40 ps           +78.0 ps
Setup slack, ``capture`` at SS        +46.3 ps         +30 ps           +17.4 ps
Hold slack, every mode and corner     +6.1 ps          +6 ps            -0.7 ps (capture FF)
Power, six-pass window                41.91 mW         41.92 mW         42.20 mW
Standard cell area                    4,456.7 um2      4,459 um2        4,505.6 um2
Port buffers on hold buffers          613 (512 ring)   150 (64 ring)    615 (513 ring)
===================================== ================ ================ ==================

Excerpt of the sign-off report::

  FAIL  slack        56 of 57 items passed, 160 s
        fail hold/capture/FF: -0.000712 ns (at least 0), ring_in_data[135] to u_ring_in.data_group[2].data[7]$_DFF_P_/D
  FAIL  goals        3 of 7 items passed, 0 s
        fail setup_slack_capture_SS_ns: 0.017432 (at least 0.03)
        fail power_mw: 42.198 (at most 41.92)
        fail cell_area_um2: 4505.6 (at most 4459)

3 Causes
========

The synthesized netlist of the patched RTL differs from release 1.4.1's in
logic that the patch did not touch (24,367 against 24,492 cells, the
estimated slack 0 ps against 6 ps). Through the same flow to the clock
tree, release 1.4.1's netlist gave 4,446.0 um2 and the new one 4,470.1
um2: the repair after the tree took 0.2% off the area instead of 0.6%, and
the cell power rose by 0.29 mW. The ring registers led the mean by 16 to 21
ps at FF, which the derates and capacitance ranges of a 150 ps clock path
take back on a port path, and the port sizing's own timer saw the ring
registers 6.5 ps earlier than sign-off did. Capture setup fell on the half
cycle from ``scan_en`` into the retiming flop of group 0, which the routed
repair delays only to 20 ps of slack.
