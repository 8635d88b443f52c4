.. =============================================================================
.. integration.rst
.. Integration notes of the mxu block for the chip
.. =============================================================================

=============================
Ajman-MXU integration notes
=============================

1 Design
========

Ajman-MXU is delivered as one flat hard block, ``mxu``, of 203.4 by 93.7 um in
ASAP7. It runs on the tile clock core_clk at 800 MHz, carries two stages of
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

The views are written from the routed database into ``build/handoff``. They
are listed below.

============================== ===================================================================
File                           Content
============================== ===================================================================
``mxu.gds``                    Layout of the block
``mxu.lef``                    Abstract with pins and the supply straps. Every layer that the
                               block uses is blocked over the whole die, so the parent reaches
                               the pins from the die edge and never routes over the block
``mxu_func_{SS,TT,FF}.lib``    Liberty timing models of the functional mode, one per corner
``mxu_shift_{SS,TT,FF}.lib``   Liberty timing models of the shift mode, one per corner
``mxu.v``                      Netlist of the routed layout, scan chains included
``mxu_{SS,TT,FF}.spef``        Parasitics of the routed layout, one file per corner
``mxu_func.sdc``,              Constraints of each mode, written at TT with the port delays
``mxu_shift.sdc``,             referenced to a register clock pin
``mxu_capture.sdc``
``mxu_pins.csv``               Pin order: port, direction, edge, layer and position, by edge
                               (south, east, north, west) and then by rising coordinate
``mxu_scan_chains.txt``        Chain description: length, head and tail port, groups crossed
                               and lockup latches of each chain
``ir/mxu_{func,shift}_``       Static IR drop maps of the functional six-pass workload and the
``{VDD,VSS}.png``              scan shift workload, per rail, each with a text file holding its
                               worst drop
============================== ===================================================================

The timing models are written from constraints without the input drivers,
which would otherwise be counted into every input arc, so the parent applies
its own drivers.

2.2 Rebuilding
--------------

Every view is rebuilt by ``make`` from a checkout. The targets are listed
below.

================ =================================================================================
Target           Result
================ =================================================================================
``gds``          Routed, filled and extracted layout and its GDS, through the whole flow
``handoff``      Every view of section 2.1 except the drop maps, then a read-back into a fresh
                 session, recorded in ``build/handoff/read_back.log``
``ir-maps``      The four drop maps in ``build/handoff/ir``
``signoff``      The sign-off command on the functional and the shift workload, which also
                 writes the drop files that ``ir-maps`` prefers
================ =================================================================================

The read-back checks that the abstract holds every port of the pin order,
that each timing model has a pin for every port of the netlist, and that the
netlist, parasitics and functional constraints time together. A drop map
comes from the sign-off drop files where a sign-off run has written them, and
otherwise from an estimate of the routed layout, in which case it is titled
as an estimate.

The views now in ``build/handoff`` were written from the signed-off layout
of run 5. The read-back of that set reported the figures below.

=============================== ============================================================
Item                            Read-back
=============================== ============================================================
Abstract                        203.418 x 93.690 um, 1,298 signal and 2 supply pins
Pins by edge                    272 south, 513 east, 513 west
Timing models                   6 of 6 with all 1,298 ports
Chains                          16, no fault between the chain file and the database
Drop maps                       from the sign-off drop files of run 5, both workloads
=============================== ============================================================

3 Pin plan
==========

The ring pins are on the west and east edges, and every other pin is on the
south edge, grouped by interface under the logic that it serves. The edges are
listed below, with positions in um from the south-west corner of the die.

============= ================================ ========= =====================================
Edge          Ports                            Layer     Place
============= ================================ ========= =====================================
West          ``ring_in_*`` (513)              M4, M6    Bit n at the same height as on the
                                                         east edge, spread evenly over the
                                                         core height
East          ``ring_out_*`` (513)             M4, M6    As the west edge
South         ``s_axis_*`` (67)                M5        20.3 to 81.4 (10 to 40% of the width)
South         ``test_clk``, ``core_clk``,      M5        100.7, 101.7 and 102.7, under the
              ``ctrl_clk``                               clock root
South         ``s_axil_*``, ``irq``, resets,   M5        85.4 to 118.0 (42 to 58%)
              ``test_mode``, ``scan_*`` (135)
South         ``m_axis_*`` (67)                M5        122.1 to 183.1 (60 to 90%)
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
core_clk and balance the two at the block's pins. Inside the block the trees
are balanced against each other. In the extracted layout of run 4 at SS, the
control registers are clocked at a mean of 250.3 ps after the pin and the core
register trees at means of 244.1 to 262.3 ps.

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

There are 16 chains of 383 or 384 flops, 6,134 scan flops in all (run 1), with
15 lockup latches. Each chain is listed below as recorded in
``mxu_scan_chains.txt``.

====== ======== ========== ============================================
Chain  Length   Groups     Lockup latches
====== ======== ========== ============================================
0      383      g0         none
1      383      g0         none
2      384      g0         none
3      383      g0, g1     one at the g0 to g1 crossing
4      383      g1         one behind ``scan_in``
5      384      g1         one behind ``scan_in``
6      383      g1         one behind ``scan_in``
7      384      g1, g2     one behind ``scan_in``, one at the crossing
8      383      g2         one behind ``scan_in``
9      383      g2         one behind ``scan_in``
10     384      g2         one behind ``scan_in``
11     383      g2, g3     one behind ``scan_in``, one at the crossing
12     383      g3         one behind ``scan_in``
13     384      g3         one behind ``scan_in``
14     383      g3         one behind ``scan_in``
15     384      g3         one behind ``scan_in``
====== ======== ========== ============================================

6.3 Stagger
-----------

The four groups hold 24.9, 24.3, 24.3 and 26.4% of the scan flops (run 1). In
shift each group is clocked from its own tap of the delay line, which steps
by 200 ps at TT to spread the shift current. The tap delays measured after
test_clk on the extracted layout of run 2 (``make measure-delay-line``) are
listed below.

========= =========== =========== ===========
Corner    Tap 1 (ps)  Tap 2 (ps)  Tap 3 (ps)
========= =========== =========== ===========
SS        324.8       658.4       984.8
TT        212.1       429.1       641.8
FF        150.5       304.3       454.7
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
use M8 or M9. The block assumes that the chip's bumps sit over it as follows,
and chip integration must confirm this pattern.

* VDD and VSS bumps each lie on a 50 um grid, with pads 20 um across.
* The VSS grid is offset from the VDD grid by 25 um in both axes.
* The pattern is centred on the die, with a VDD bump 12.5 um south-west and a
  VSS bump 12.5 um north-east of the centre. From the die origin this puts
  the VDD bumps at (39.2 + 50i, 34.3 + 50j) um and the VSS bumps at
  (14.2 + 50i, 9.3 + 50j) um, eight of each on the die.

Each bump feeds the M9 straps of its rail that cross its pad, and those
points are the sources of the block's IR analysis. If the chip places its
bumps differently, the feed points must be regenerated (``make sources``) and
the drop checked again.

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

The figures so far are listed below.

=================================== =============================== ===============================
Figure                              Value                           Run
=================================== =============================== ===============================
Peak functional power               55.2 mW, six-pass workload      Run 5, sign-off power check
Power in shift                      9.7 mW, shift window            Run 5, shift workload
Drop at floorplan, VSS and VDD      0.85% and 0.67%, 67.2 mW        Floorplan IR run, run 4 grid
Drop at floorplan, sign-off's       1.68%                           Floorplan IR run, run 4 grid
macro powers
Drop at sign-off, functional        1.40% VSS, 0.98% VDD            Run 5
Drop at sign-off, shift             0.28% VSS, 0.27% VDD            Run 5
=================================== =============================== ===============================

9 Macro estimates
=================

The three macros have typical-only Liberty views. Their instances carry a
10% derate in every mode and at every corner, and the SS and FF models of the
block take the same typical macro views. Every figure that rests on them is
an estimate, which covers the macro timing inside the models, the macro
powers (1.2 mW for each operand macro and 2.5 mW for each accumulator) and
the IR drop.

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
Shift models leave out exceptions that  The false paths to the functional outputs in shift are missing
use ``-to`` or ``-through``             from the shift models, so those outputs are modelled too
                                        tightly there. The netlist with ``mxu_shift.sdc`` times them
                                        exactly
One RC model for every corner           The extraction rules of the kit hold one model, so the SS, TT
                                        and FF parasitics are the same file
Macro views typical only                Section 9
Register file without layout            The kit ships ``fakeregfile_64x64`` without a layout view, so
                                        the GDS holds it as an empty cell
Bump pattern assumed                    Section 8.1
======================================= ================================================================
