.. =============================================================================
.. r28_clock_root_closure.rst
.. Closure attempts of release 1.5
.. =============================================================================

=================================================
Run 28: closure attempts of release 1.5 (clock root)
=================================================

1 Attempts
==========

Each attempt changed the layout of run 27 for a cause found in the one
before, and was judged by the sign-off command's timing and power checks
(``--only slack,power``), the own checks and the cell area of the routed
database. The table gives the attempts in order.

==== ===================================================== =========== =========== ============ ========= ==========
Run  Change                                                Area um2    Setup SS     Hold         Power mW  Ports
                                                                       func / capt. (sign-off)             sized
==== ===================================================== =========== =========== ============ ========= ==========
27   patched RTL synthesized anew, release 1.4 schedule   4,505.6     +78 / +17   -0.7 (FF)    42.20     601
28b  release 1.4.1 netlist with the nine muxes replaced    4,462.2     +50 / +40   -0.4 (FF)    41.80     608
28c  28b with the output NAND's pins exchanged             n/a         n/a         n/a          n/a       616
28d  28b with NAND2x2 first stages                         n/a         n/a         n/a          n/a       n/a
28e  28b, ring lead in finer steps                      4,450.1     n/a         n/a          n/a       595
28f  28e, estimated lead to 45 ps, balance in finer steps 4,458.5     +51 / +22   +0.2 (FF)    n/a       613
28g  28f, ports sized to 14 ps, retime margin 35 ps        4,463.6     +51 / +47   +0.7 (FF)    n/a       583
28h  28g, hold margin 12 ps                                4,481.1     +51 / +45   +5.1 (FF)    41.81     583
28i  28h, hold margin 14 ps, ports to 16 ps                4,493.4     +51 / +46   +6.7 (FF)    41.83     577
==== ===================================================== =========== =========== ============ ========= ==========

"Ports sized" counts the input port buffers that the first port step (capture
at FF) put on a hold buffer. Runs 28c and 28d were laid out to test the mux
cells against the root mux delay target alone, and only that check was run
on them. Run 28i is release 1.5 as committed.

2 Causes and fixes
==================

**Netlist.** Synthesizing the patched RTL anew changed logic that the patch
did not touch, and the layout came out 49 um2 and 0.29 mW above release 1.4
(run 27). Release 1.4.1's netlist with each AO22 replaced by the three
NAND2 cells (28b) is the patched RTL's function, proved equal to it, and
brought area and power back to release 1.4's.

**Ring lead and tree balance.** With one BUFx4 step of about 30 ps at SS,
the lead rule stopped after one step (ring registers 26 ps ahead at SS by
the estimate), and the balance left one tree 14 ps ahead of the latest.
In 28e a step that would pass the limit tries BUFx6f and BUFx12f in its
place, and the balance keeps whichever master leaves a tree nearest the
latest (28f). In 28e, with the estimated lead allowed to 50 ps, the routed
ring registers led by up to 59.5 ps at SS, over the clock tree check's
57.5 ps, and the tree means stood 21.5 ps apart (limit 15), so the limit
went to 45 ps. In 28f the ring lead was 37 ps at SS by the estimate, 34 to
49 ps routed, and the tree means 14.1 ps apart at SS.

**Hold in sign-off.** Every attempt met its hold margin in the layout
tool's timer, and sign-off saw 6 to 9 ps less on two kinds of path at FF: the ring inputs, whose clock runs through the long wires of
the ring column, and paths between two group trees, which share no clock
path below the test clock port. The two extractions disagree on long clock
nets: sign-off gave the ring column's spine 8.5% more capacitance than the
layout tool, where it gives the average net 13% less. For the path from
``ring_in_data[301]`` in 28b, the layout tool put the capture clock at
165.7 ps and sign-off at 172.2 ps. The margins were raised in three steps
(28g to 28i) to 14 ps for the repair and 16 ps for the port buffers, which
left +6.7 ps in sign-off.

**Capture setup.** The half-cycle path from ``scan_en`` into the retiming
flop of group 0 is the worst capture path. The routed repair delays that
flop's clock until the path keeps a margin, 20 ps in release 1.4, which
sign-off read as +17.4 to +21.9 ps (27, 28f). The release 1.5 repair keeps 35 ps,
and sign-off reads +46 ps.

3 Targets that were missed
==========================

**Cell area.** The goal of 4,459 um2 left room for the nine muxes only.
The hold goal of release 1.5 (+6 ps, against release 1.4's +4 ps) and the
extraction difference above took 629 hold cells where release 1.4 had 187,
and only the layouts whose hold failed or was not judged in sign-off (28e, 28f) met the
area. The best figure that holds every other goal is 4,493.4 um2 (28i).

**Root mux delays.** No mux lies within the derates in any attempt. The
worst excess over the allowance at SS was:

======= ========= ========= =========== ===========
Mode    27 / 28b  28c       28d         28i
======= ========= ========= =========== ===========
func    13.5      8.4       9.5         13.9
shift   9.0       14.7      7.3         9.4
capture 13.5      17.6      12.4        13.6
======= ========= ========= =========== ===========

Exchanging the output NAND's pins moves the functional clock onto the pin
with the narrower capacitance range and helps ``func``, but moves the test
clock onto the wider one. NAND2x2 first stages lower the drive resistance
into the output NAND's range and gain 1 to 4 ps in every mode for 1.05 um2.
Neither comes near the derates, since every pin of the kit has a range.
Release 1.5 keeps the planned cells (section 17.2 of the specification).

**Hold budget.** The ring inputs missed hold at FF by about 10 ps in
``func`` and 17 ps in ``capture`` with a BUFx2 port buffer, and the ring
lead can gain only about 6 ps at FF inside the clocks window at SS. Every
ring input keeps a hold buffer: 621 port buffers besides the spares (513 on
the ring) and 629 hold cells, against a budget of 150 (64) and 400.

4 Excerpt
=========

Sign-off of 28i, timing and power only::

  PASS  slack        57 of 57 items passed, 163 s
  PASS  power        4 of 4 items passed, 342 s

  func SS setup +51.0 ps, capture SS setup +46.0 ps, capture FF hold +6.7 ps

Own checks of 28i that failed::

  FAIL budget port buffers 621, at most 150
  FAIL budget ring inputs 513, at most 64
  FAIL budget total 629 + 621 = 1250, at most 400
  FAIL root mux delays func SS: 9 of 9 muxes failed

Not run on 28c and 28d: sign-off and the carried-over own checks. Not run on
28e to 28i: the whole sign-off, which run 29 made on a clean checkout.
