.. =============================================================================
.. integration.rst
.. Integration notes of the mxu block for the chip
.. =============================================================================

=============================
Ajman-MXU integration notes
=============================

1 Design
========

Ajman-MXU is delivered as one flat hard block, ``mxu``, of 181.386 by 83.700 um
(15,182 um2) in ASAP7, release 1.2. Release 1.1 adds the drain stall event to
release 1.0 as a functional ECO of the routed layout, and release 1.2 lays
out the release 1.1 design anew for less power and area. All three have the
same outline, pins and pin order, so a parent built on the 1.0 abstract
takes the 1.1 and 1.2 views unchanged. It runs on the tile clock core_clk at 800 MHz, carries two stages of
the tile reduction ring from its west edge to its east edge, and takes its
supply from the chip's bumps through an M8 and M9 mesh. The block contains ten
SRAM macros and full scan on a staggered shift clock. Its ports and registers
are given in the Ajman-MXU interface, and its architecture in the Ajman-MXU
specification.

Signals use M1 to M7 only. M8 and M9 carry the power grid, and the supply pins
are the vertical M9 straps of VDD and VSS over the whole die.

2 Hand-off views
================

2.1 Views
---------

The views of release 1.0 are written from the routed database of its
signed-off run into ``build/handoff`` by ``make handoff``, and those of
release 1.1 from the ECO layout into ``build/handoff-drain_stall`` by ``make
eco-handoff``, and those of release 1.2 into ``build/handoff-recovery`` by
``make recovery-handoff``. The views of the 900 MHz grade (release 1.3) are
written into ``build/handoff-grade900`` by ``make grade-handoff``, those of
release 1.4 (spare cells) into ``build/handoff-spares`` by ``make
spares-handoff``, those of release 1.4.1 (its metal revision) into
``build/handoff-irq_mask`` by ``make irq-handoff``, those of release 1.5
(the clock root) into ``build/handoff-clockroot`` by ``make
clockroot-handoff`` and those of release 1.5.1 (its metal revision) into
``build/handoff-reset_repair`` by ``make repair-handoff``. None of them is
kept in the repository. The files of each release are listed below.

============================== ===================================================================
File                           Content
============================== ===================================================================
``mxu.gds``                    Layout of the block
``mxu.lef``                    Abstract with pins, the M9 supply straps as pins, and obstructions.
                               Every layer that the block uses is blocked over the whole die, so
                               the parent reaches the pins from the die edge and never routes
                               over the block
``mxu_func_{SS,TT,FF}.lib``    Liberty timing models of the functional mode, one per corner
``mxu_shift_{SS,TT,FF}.lib``   Liberty timing models of the shift mode, one per corner
``mxu_capture_{SS,TT,FF}.lib`` Liberty timing models of the capture mode, one per corner
``mxu.v``                      Netlist of the routed layout, scan chains included
``mxu_{SS,TT,FF}.spef``        Parasitics of the routed layout, one file per corner
``mxu_func.sdc``,              Constraints of each mode, written at TT with the port delays
``mxu_shift.sdc``,             referenced to a register clock pin
``mxu_capture.sdc``
``mxu_pins.csv``               Pin order: port, direction, edge, layer and position, by edge
                               (south, east, north, west) and then by rising coordinate
``mxu_scan_chains.txt``        Chain description: length, head and tail port, groups crossed and
                               lockup latches of each chain, and the scan enable retiming of each
                               group (flop, tap, edge and the scan flops that it enables)
``ir/mxu_{func,shift}_``       Static IR drop maps of the functional six-pass workload and the
``{VDD,VSS}.png``              scan shift workload, per rail, from the sign-off drop files of the
                               same layout, each with a text file holding its worst drop
``mxu_spare_cells.csv``        Releases 1.4 and 1.4.1 only: each spare cell with its master,
                               place, orientation, island, clock and whether a revision uses it
============================== ===================================================================

Each timing model is written in a session with one corner loaded, since with
several corners the fast model takes the slow clock-to-output. The models
are written from constraints without the input drivers, which would otherwise
be counted into every input arc, so the parent applies its own drivers. Their
delay arcs carry no derates, while their checks include the block's own. In
each mode a port that the mode's constraints leave untimed has no arc, so the
shift models time ``scan_in``, ``scan_out`` and the ports that stay timed in
shift, and leave the functional outputs out as the shift constraints do. The
setup arcs of the two reset pins are written without clock insertion and
have no hold arc. They are meant for a parent that bounds each raw reset by a
maximum delay of one period of its domain that ignores clock latency, as the
block's constraints do.

The 800 MHz releases and the 900 MHz grade share the outline, the pins,
the pin order and the abstract, so either drops into the same place in the
chip. Their timing views differ and must not be mixed. The table gives the
views of each grade.

=================================== ============================= ==================================
View                                800 MHz (releases 1.0 to 1.2) 900 MHz grade (release 1.3)
=================================== ============================= ==================================
``mxu.lef``                         equal in outline and pins     equal in outline and pins
``mxu.gds``, ``mxu.v``,             of each release's layout      of the grade's layout
``mxu_{SS,TT,FF}.spef``,
``mxu_scan_chains.txt``
``mxu_{func,shift,capture}_*.lib``  core_clk 1.25 ns, ctrl_clk    core_clk 1.111 ns, ctrl_clk
                                    2.5 ns                        2.222 ns
``mxu_{func,shift,capture}.sdc``    from ``constraints/``         from ``constraints/mxu-900/``,
                                                                  resets bounded to 1.111 and
                                                                  2.222 ns
``ir/``                             sign-off drop files of each   sign-off drop files of the grade,
                                    release                       at 900 MHz activity
=================================== ============================= ==================================

The grade's models are valid only with ``core_clk`` at 1.111 ns or slower
and the port delays of the specification. The shift and capture views
differ from the 800 MHz ones only by the grade's layout and reset bounds.

Releases 1.4 and 1.4.1 are 800 MHz releases with the views of the first
column. Release 1.4 has the function of release 1.1, and release 1.4.1 adds
IRQ_ENABLE.MASK_ALL and the ID version 3 (interface document, section 9);
the register map and ID that software reads decide which of them a chip
carries. The views of each belong to its own layout and are not mixed:

=================================== ============================= ==================================
View                                Release 1.4                   Release 1.4.1
=================================== ============================= ==================================
``mxu.lef``                         equal to release 1.0's        equal to release 1.0's
``mxu.gds``                         the base layers and every     the base layers and M6 to M9 of
                                    mask                          release 1.4; M1 to M5 and V1 to
                                                                  V4 of its own
``mxu.v``, ``mxu_{SS,TT,FF}.spef``  of its layout                 of its layout (nine spare gates
                                                                  and one spare flop in use)
``mxu_*.lib``, ``mxu_*.sdc``        of its layout, from           of its layout, from
                                    ``constraints/``              ``constraints/``
``mxu_scan_chains.txt``             90 spare flops in the chains  the same chains; the MASK_ALL flop
                                                                  is ``spare_c2_flop1``
``mxu_spare_cells.csv``             every spare free              the ten spares in use marked
=================================== ============================= ==================================

Release 1.5 has the function of release 1.4.1 in a layout of its own, whose
root muxes are built from NAND2 cells (specification, section 17). Its
views belong to its layout alone: the abstract equals release 1.0's, the
GDS, netlist, parasitics and models are its own, the constraints come from
``constraints/mxu-clock-root``, and the spare cell list names 744 spares,
all free, with 16 spare port buffers, since ``s_axil_wdata[31]`` and
``s_axil_wstrb[3]`` are read. A chip that carries the function of release
1.4.1 takes release 1.4.1 while release 1.5 is not signed off (README,
section 5), and release 1.5 once its open items are closed. The two have
the same ports, register map, ID and timing budgets at the block boundary,
so the choice changes no chip-level constraint.

Release 1.5.1 is a metal revision of release 1.5 with the reset repair
(interface, section 9; specification, section 18). Its views are those of
release 1.5 but for the changed wires: the abstract equals release 1.0's,
the constraints come from ``constraints/mxu-clock-root``, and the spare
cell list marks the 12 spares that the change took into use. It keeps the
ID of release 1.5, so a chip tells the two apart by its bill of materials,
not by a register read. Release 1.5.1 is not signed off while the cell
area goal of release 1.5's base layers is open (README, section 5).

2.2 Rebuilding
--------------

Every view is rebuilt by ``make`` from a checkout. The targets are listed
below.

================ =================================================================================
Target           Result
================ =================================================================================
``gds``          Routed, filled and extracted layout and its GDS, through the whole flow
``signoff``      The sign-off command on the functional and the shift workload, which writes the
                 drop files of the maps, and the project's own checks
``handoff``      Every view of section 2.1, the model check and the read-back, recorded in
                 ``build/handoff/read_back.log``
``eco-handoff``  The same for the release 1.1 layout in ``build/handoff-drain_stall``, and the
                 comparison of its abstract with that of release 1.0 in outline and pins
``recovery-``    The same for the release 1.2 layout in ``build/handoff-recovery``, and the
``handoff``      comparison of its abstract with that of release 1.0 in outline and pins
``grade-``       The same for the 900 MHz grade in ``build/handoff-grade900``, from its own
``handoff``      constraints, and the comparison of its abstract with that of release 1.0
``spares-``      The same for release 1.4 in ``build/handoff-spares``, with the spare cell list
``handoff``      and its read-back
``irq-handoff``  The same for release 1.4.1 in ``build/handoff-irq_mask``, with its spare cell
                 list
``clockroot-``   The same for release 1.5 in ``build/handoff-clockroot``, from its own
``handoff``      constraints, with its spare cell list
``repair-``      The same for release 1.5.1 in ``build/handoff-reset_repair``, from the release
``handoff``      1.5 constraints, with its spare cell list
================ =================================================================================

The views follow the layout by a hash of its files, and the drop maps come
only from a sign-off run whose report names the same layout. Another
layout is named with ``HANDOFF_RESULTS``. ``make -j 4 handoff`` takes about
two minutes.

2.3 Model check and read-back
-----------------------------

The model check places each Liberty model in a wrapper with the port budgets
of its mode and compares the slack at every port with the flat timing of the
routed block (netlist, parasitics and the mode's constraints) at the same
corner. It fails where any port differs by more than 5 ps, and it was seen to
fail on a model with one arc removed::

  model_missing_arc: DIFF s_axis_tvalid input setup 189.361511 flat 189.185272 model, hold 105.610397 flat INF model

The read-back reads every view into a fresh session. It checks that the
abstract holds every port of the pin order on its edge and layer, that every
model has a pin for every port, that the netlist, parasitics and constraints
of each mode time together, and that the chains walked in the database match
the chain description. Each of these was seen to fail on a broken input. The
figures of the released views are listed below.

=============================== ============================================================
Item                            Read-back of release 1.0
=============================== ============================================================
Abstract                        181.386 x 83.700 um, 1,298 of 1,298 ports on their edge and
                                layer (south M5 272, east and west M4 257 and M6 256 each),
                                M9 supply straps VDD 30 and VSS 30
Chains                          16 walked in the layout, 6,134 scan flops, 15 lockup latches,
                                4 retimed scan enables, no difference from the description
Timing models                   9 of 9 with all 1,298 ports
Netlist, parasitics, SDC        every loaded net annotated. Worst slack at TT: func +306.1 ps
                                setup and +14.8 ps hold, shift 0.0 and +14.8 ps, capture
                                +101.3 and +11.3 ps
Model check, func               1,295 ports (1,243 timed), worst difference 0.75 ps (SS),
                                0.58 ps (TT), 0.43 ps (FF)
Model check, shift              1,297 ports (34 timed), worst difference 1.35 ps (SS),
                                0.95 ps (TT), 0.74 ps (FF)
Model check, capture            1,297 ports (1,276 timed), worst difference 0.92 ps (SS),
                                0.75 ps (TT), 0.72 ps (FF)
Drop maps                       from the sign-off drop files of run 12, both workloads
=============================== ============================================================

The read-back of the release 1.1 views (run 15) differs from that of release
1.0 only where listed below.

=============================== ============================================================
Item                            Read-back of release 1.1
=============================== ============================================================
Abstract                        equal to that of release 1.0 in size and in all 1,300 pins
                                (1,358 shapes), the supply straps included
Chains                          16 walked in the layout, 6,152 scan flops, 15 lockup latches,
                                no difference from the description
Netlist, parasitics, SDC        worst slack at TT: func +305.7 ps setup and +14.8 ps hold,
                                shift 0.0 and +14.8 ps, capture +103.8 and +14.8 ps
Model check, func               worst difference 2.75 ps (SS), 0.99 ps (TT), 0.46 ps (FF)
Model check, shift              worst difference 1.35 ps (SS), 0.96 ps (TT), 0.73 ps (FF)
Model check, capture            worst difference 2.87 ps (SS), 1.07 ps (TT), 0.72 ps (FF)
Drop maps                       from the sign-off drop files of run 15, both workloads:
                                1.32% functional, 0.27% shift
=============================== ============================================================

The read-back of the release 1.2 views (run 19) differs from that of
release 1.0 only where listed below.

=============================== ============================================================
Item                            Read-back of release 1.2
=============================== ============================================================
Abstract                        equal to that of release 1.0 in size and in all 1,300 pins
                                (1,358 shapes), the supply straps included
Chains                          16 walked in the layout, 6,152 scan flops, 15 lockup latches,
                                no difference from the description
Netlist, parasitics, SDC        worst slack at TT: func +277.6 ps setup and +9.7 ps hold,
                                shift 0.0 and +15.5 ps, capture +91.7 and +9.7 ps
Model check, func               worst difference 0.69 ps (SS), 0.74 ps (TT), 0.72 ps (FF)
Model check, shift              worst difference 1.55 ps (SS), 1.15 ps (TT), 0.85 ps (FF)
Model check, capture            worst difference 1.06 ps (SS), 0.78 ps (TT), 0.74 ps (FF)
Drop maps                       from the sign-off drop files of run 19, both workloads:
                                1.31% functional, 0.27% shift
=============================== ============================================================

The comparison of the abstracts was seen to fail on a copy with one pin
shape of ``core_clk`` widened::

  lef_pin_case: FAIL pin core_clk: {'shapes': [('M5', (90.672, 0.0, 90.696, 0.084))], ...

3 Pin plan
==========

The ring pins are on the west and east edges, and every other pin is on the
south edge, grouped by interface under the logic that it serves. The edges are
listed below, with positions in um from the south-west corner of the die.

============= ================================ ========= =====================================
Edge          Ports                            Layer     Place
============= ================================ ========= =====================================
West          ``ring_in_*`` (513)              M4, M6    Bit n at the same height as on the
                                                         east edge, spread evenly from 1.2 to
                                                         82.5
East          ``ring_out_*`` (513)             M4, M6    As the west edge
South         ``s_axis_*`` (67)                M5        18.2 to 53.4, under the load logic
South         ``s_axil_*``, ``irq``, resets,   M5        76.2 to 105.1, around the clock root
              ``test_mode``, ``scan_*`` (135)
South         ``test_clk``, ``core_clk``,      M5        89.7, 90.7 and 91.7, under the clock
              ``ctrl_clk``                               root
South         ``m_axis_*`` (67)                M5        108.9 to 122.1, under the drain
============= ================================ ========= =====================================

Ring bits alternate between M4 (even bits, and ``ring_in_valid`` and
``ring_out_valid``) and M6 (odd bits). Each ring bit leaves the east edge at
the height and on the layer at which it enters the west edge. The exact place
of every pin is in ``mxu_pins.csv``.

4 Clocks
========

The block has three clock inputs, listed below with what the parent must
deliver at the pins.

========== ========= ===================================================================
Clock      Period    Requirement at the pin
========== ========= ===================================================================
core_clk   1.25 ns   Tile clock
ctrl_clk   2.5 ns    The tile's synchronous divide-by-two of core_clk. Its rising edges
                     must arrive aligned with every second core_clk rising edge
test_clk   4.0 ns    Asynchronous to both. It may be stopped, held low, in functional
                     operation
========== ========= ===================================================================

Paths between core_clk and ctrl_clk are timed as synchronous, and the AXI4-Lite
ports are timed against ctrl_clk. Any skew between the two clocks at the pins
therefore adds directly to those paths, so the parent must derive ctrl_clk from
core_clk and balance the two at the block's pins. Inside the block the five
register trees are evened out behind their root muxes, where the functional
and the test clock pass the same delay buffers. In the extracted layout of
release 1.0 at SS, the control registers are clocked at a mean of 250.3 ps
after the pin and the four group trees at means of 247.6 to 255.3 ps
(``make clock-report CLOCK_STAGE=6_final``), and the macros of groups 0 and 3
at means of 202.0 and 221.5 ps.

In release 1.2 every tree takes a common delay buffer behind its mux, and
the ring input stage and the macros are clocked ahead of it (specification,
section 13.3). In its extracted layout at SS the control registers are
clocked at a mean of 272.6 ps after the pin, the four group trees at means
of 268.0 to 276.8 ps, the ring input registers at 226.2 to 234.1 ps and the
macros of groups 0 and 3 at means of 206.6 and 209.5 ps (``make
recovery-clock-trees``). A parent that balances its tree to the block's
clock pins sees the later mean, and the port budgets move with it.

The port delays in the constraints are referenced to the clock at a register
of the block, so a budget in section 7 counts from the clock edge as the
block's registers see it, not from the edge at the clock pin.

5 Resets
========

Both reset inputs are active low and may be asserted asynchronously. Each
enters its domain through a two-flop synchronizer, and the flops behind it
reset synchronously, so the reset takes effect and ends 2 to 3 edges of the
domain clock after the pin changes. The rules at the boundary are listed below.

============= ============ ==========================================================
Reset         Domain       Rule
============= ============ ==========================================================
core_rst_n    core_clk     Low for at least four core_clk cycles with core_clk running
ctrl_rst_n    ctrl_clk     Low for at least four ctrl_clk cycles with ctrl_clk running
============= ============ ==========================================================

Both resets are low at power-up. The raw reset is timed to the first
synchronizer flop within one period of its domain clock, and it has no hold
check. There is no ring reset port. After power-up the west neighbour must
hold ``ring_in_valid`` low for two core_clk cycles, which clears the ring's
valid bits.

6 Scan
======

6.1 Modes
---------

``test_mode`` and ``scan_en`` select the modes listed below.

========= ========== ========= ==============================================================
Mode      test_mode  scan_en   Clocks
========= ========== ========= ==============================================================
func      0          any       core_clk, and ctrl_clk for the control registers
shift     1          1         test_clk from tap g of the delay line for group g
capture   1          0         test_clk from tap 0 for every group
========= ========== ========= ==============================================================

``test_mode`` is static. It is switched only while test_clk is low, and a
functional job must start from both resets after test mode ends. ``scan_en``
is driven by the tester like any scan input. It is retimed inside the block
on the falling edge of each group's tap, so the tap muxes switch while their
clocks are low, and it is timed in capture against the test budget. Every
logic clock gate takes the retimed scan enable as its test enable, so its
clock runs in shift and the functional enable decides in capture. The macro
clocks stop while shifting.

The tester launches ``scan_in`` on the undelayed edge of test_clk. A chain that
starts in a later group begins with a lockup latch on the group 0 clock, and a
lockup latch also sits at each group crossing within a chain. ``scan_in`` and
``scan_out`` are ANDed with ``test_mode`` next to their pins, so the scan inputs
have no effect and ``scan_out`` is 0 in functional operation.

6.2 Chains
----------

In release 1.0 there are 16 chains of 383 or 384 flops, 6,134 scan flops in
all, with 15 lockup latches. Release 1.1 adds its 18 flops, all in g3, to
chains 11 to 14 without a new lockup latch, which gives 6,152 scan flops in
chains of 383 to 391. Release 1.2 stitches the same 6,152 scan flops anew
into chains of 384 or 385, with the groups and lockup latches of the
earlier releases. Each chain is listed below as recorded in
``mxu_scan_chains.txt`` of each release.

====== ======== ======== ======== ========== ============================================
Chain  1.0      1.1      1.2      Groups     Lockup latches
====== ======== ======== ======== ========== ============================================
0      383      383      384      g0         none
1      383      383      385      g0         none
2      384      384      384      g0         none
3      383      383      385      g0, g1     one at the g0 to g1 crossing
4      383      383      384      g1         one behind ``scan_in``
5      384      384      385      g1         one behind ``scan_in``
6      383      383      384      g1         one behind ``scan_in``
7      384      384      385      g1, g2     one behind ``scan_in``, one at the crossing
8      383      383      384      g2         one behind ``scan_in``
9      383      383      385      g2         one behind ``scan_in``
10     384      384      384      g2         one behind ``scan_in``
11     383      385      385      g2, g3     one behind ``scan_in``, one at the crossing
12     383      386      384      g3         one behind ``scan_in``
13     384      389      385      g3         one behind ``scan_in``
14     383      391      384      g3         one behind ``scan_in``
15     384      384      385      g3         one behind ``scan_in``
====== ======== ======== ======== ========== ============================================

6.3 Stagger
-----------

The four groups hold 24.9, 24.3, 24.3 and 26.4% of the scan flops (26.6% in
g3 in release 1.1). In shift
each group is clocked from its own tap of the delay line, which steps by
200 ps at TT to spread the shift current. The tap delays measured after
test_clk on the extracted layout of release 1.0 (``make measure-delay-line``)
are listed below.

========= =========== =========== ===========
Corner    Tap 1 (ps)  Tap 2 (ps)  Tap 3 (ps)
========= =========== =========== ===========
SS        325.6       651.1       979.2
TT        212.8       425.0       638.5
FF        151.3       301.9       453.1
========= =========== =========== ===========

The scan shift simulation (``make scan-shift-sim``) passed 6,400 bits through
the 16 chains at each corner with these delays on the same layout.

6.4 Functional outputs in shift
-------------------------------

In shift the functional outputs are false paths, because the groups launch
on taps up to a whole stagger apart and only ``scan_out`` is compared. A flop
outside the block that receives a functional output must therefore select
its scan input while shifting, so that the untimed value never reaches its
data input. Capture times the functional outputs against the test budget of
section 7.

7 Port budgets
==============

The port budgets are the specification's. Each is the delay outside the
block as a share of the clock period, and the block keeps to the rest of the
period. They are listed below.

=================== ============================= =========== =====================
Interface           Ports                         Clock       External delay
=================== ============================= =========== =====================
Load stream         ``s_axis_*``                  core_clk    0.5 ns in and out
Drain stream        ``m_axis_*``                  core_clk    0.56 ns in and out
Ring in             ``ring_in_*``                 core_clk    0.675 ns
Ring out            ``ring_out_*``                core_clk    0.625 ns
Control             ``s_axil_*``, ``irq``         ctrl_clk    1.0 of 2.5 ns
Test, every port    shift and capture             test_clk    1.6 of 4 ns
=================== ============================= =========== =====================

The block was timed with a BUFx4 driver on every input, a load of 5 fF on
every output and 10 fF on each ``ring_out`` pin. Ring stage 1 sits at the
west edge and stage 2 at the east edge, so the span between them has the
whole cycle.

8 Power grid
============

8.1 Grid and bumps
------------------

The grid consists of M1 and M2 rails, vertical M5 straps and an M8 and M9
mesh, with a 2 um strap of each rail every 6 um on M8 and M9. Signals never
use M8 or M9. The block requires the following of the chip's bumps.

* The bumps stand on a 50 um pitch with VDD and VSS in a checkerboard, pads
  20 um across.
* The block is placed with its die centre midway between four bumps, and the
  bump nearest its south-west corner is VDD.
* From the south-west corner of the die the bump centres are then at x =
  15.693 + 50i um (i = 0 to 3) and y = 16.85 and 66.85 um. VDD is at
  (15.693, 16.85), (115.693, 16.85), (65.693, 66.85) and (165.693, 66.85),
  and VSS at the other four, four bumps of each rail.

A shift of more than about 6.85 um north or south moves a row of pads off the
die. Each bump feeds the M9 straps of its rail that cross its pad, and those
points are the sources of the block's IR analysis. If the chip places its
bumps differently, the feed points must be regenerated (``make sources``) and
the drop checked again. With the whole array moved by 25 um in both axes,
only two VDD bumps and one VSS bump remain over the die, and the floorplan's
drop rises from 1.30% to 3.72% (``make ir-floorplan-shifted``). This is a
sensitivity, not a supported placement.

8.2 Static IR share
-------------------

In a hierarchy the drop limit is shared between the levels, because the
drops of the levels add. The block's share covers its own grid from the bump
feed points down to the cell rails, and the drop above the bumps belongs to
the chip. The block is judged at 2.4% per rail at its peak power, which is
the specification's 3% at 1.25 times the peak, since the drop is linear in
current. The peak is taken over the steady compute window of the six-pass
workload with the ring toggling, and shift is judged over its shift window
with random fill.

The figures of release 1.0 are listed below.

=================================== =============================== ===============================
Figure                              Value                           Run
=================================== =============================== ===============================
Peak functional power               43.1 mW, 25.2 mW of it macros   Run 12, sign-off power check
Power in shift                      9.2 mW, shift window            Run 12, shift workload
Drop at floorplan                   1.30% VSS, 1.29% VDD at 49.8    Floorplan IR run, run 6
                                    mW
Drop at floorplan, bumps moved      3.72% VSS (not judged)          Floorplan IR run, run 6
25 um
Drop at sign-off, functional        1.32% VSS, 1.24% VDD            Run 12
Drop at sign-off, shift             0.24% VSS, 0.27% VDD            Run 12
=================================== =============================== ===============================

9 Macro estimates
=================

The three macros have typical-only Liberty views. Their instances carry a
10% derate in every mode and at every corner, and the SS and FF models of the
block take the same typical macro views. Every figure that rests on them is
an estimate. That covers the macro timing inside the models, the macro
powers and the IR drop. Each macro's power is the larger of the
specification's estimate (1.2 mW for an operand buffer and 2.5 mW for an
accumulator) and its Liberty power on the six-pass workload, which gives
about 1.2 to 1.3 mW for each operand buffer and 4.4 mW for each accumulator.

10 Hierarchy
============

The block is implemented flat, with no hardened partition inside it. Flat
timing across levels therefore does not apply to the block itself. At the
chip level the block is timed through the models of section 2.1, or through
its netlist, parasitics and constraints where the models are not exact
enough (section 11).

11 Known limits
===============

The limits of the views that chip integration must allow for are listed
below.

======================================= ================================================================
Limit                                   Effect
======================================= ================================================================
Output budgets at the reference pin     For an output delay referenced to a register clock pin, the
                                        layout timer takes the early arrival of that pin for setup and
                                        OpenSTA the late one, up to 43 ps apart at SS. The model check
                                        agrees with the flat timing of one timer, so a parent timed by
                                        another can see output slacks up to that much apart
Reference pins of the constraints       The port reference is the register pin nearest the mean clock
                                        arrival, and the two timers can pick different pins. The
                                        written constraints name the layout timer's choice
Latch-fed scan inputs                   Where ``scan_in`` feeds a lockup latch, the flat figure that
                                        the model check compares is found by raising the input delay
                                        until the latch or the path behind it fails
Reset arcs                              A parent that times the resets as synchronous inputs sees them
                                        tighter by the clock insertion than the block's own bound
One RC model for every corner           The extraction rules of the kit hold one model, so the SS, TT
                                        and FF parasitics are the same file
Macro views typical only                Section 9
Register file without layout            The kit ships ``fakeregfile_64x64`` without a layout view, so
                                        the GDS holds it as an empty cell
Bump placement required                 Section 8.1
======================================= ================================================================
