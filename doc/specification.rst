=========================
Ajman-MXU specification
=========================

1 Design
========

Ajman-MXU is the FP32 matrix unit of one compute tile. It computes an output
tile C of 32 rows by 16 columns in FP32 as the product of A (32 by K) and B (K
by 16). Every FP32 operand is split exactly into three BF16 terms, and the
products of term pairs are summed by an array of BF16 multiply, FP32 add
elements, each of which rounds once to nearest even. Three term pairs give
about the accuracy of a BF16x3 product and six pairs nearly that of FP32.

The array has 4 rows by ``COLS`` columns of elements. With ``COLS = 2`` it
forms 8 products per cycle at 800 MHz. Operands arrive on a 64-bit load stream
and results leave on a 64-bit drain stream. A 32-bit AXI4-Lite port on a
divided clock carries the registers. The block also carries two register
stages of the tile reduction ring from its west edge to its east edge.

The block is implemented flat in ASAP7 with ten SRAM macros and full scan,
using a staggered shift clock. The level, the top module and the sign-off
configuration are all named ``mxu``. The ports and registers are given in the
Ajman-MXU interface, and the executable form of section 5 is the reference
model in ``model/mxu_model.py``.

2 Units
=======

The top module ``mxu`` instantiates the units below, one module per file in
``rtl/``.

==================== ======================== ==========================================================
Unit                 Module                   Function
==================== ======================== ==========================================================
Load                 ``mxu_load``             Takes the load stream, pairs A beats into words, writes all
                                              three terms into the free buffer half, applies backpressure
                                              and handles a misplaced ``tlast``
Splitter             ``mxu_split``            Cuts one FP32 value into h, m and l (two instances)
Operand buffers      ``mxu_operand_buffer``   Three A macros and three B macros, one per term, each with
                                              two halves
Feed                 ``mxu_feed``             Reads the buffers on the compute schedule, holds the A word
                                              and the 8-word B register, broadcasts terms to the array
Sequencer            ``mxu_sequencer``        Runs jobs, tiles, chunks and passes, owns the buffer halves,
                                              starts the drain, raises the job events
Element              ``mxu_element``          BF16 product added to an FP32 accumulator with one rounding
                                              (4 x ``COLS`` instances, ``LATENCY`` 6)
Accumulators         ``mxu_accumulator``      Four two-port macros, one per array row
Drain                ``mxu_drain``            Reads a finished tile onto the drain stream
Control              ``mxu_csr``              AXI4-Lite slave, registers and interrupt on ``ctrl_clk``
Ring stage           ``mxu_ring_stage``       One 513-bit ring register stage (two instances)
Clocks               ``mxu_clocks``           Shift delay line, scan enable retiming and group clock muxes
Wrappers             ``mxu_clock_gate``,      Every kit cell or macro that the RTL names
                     ``mxu_clock_mux``,
                     ``mxu_clock_delay``,
                     ``mxu_sync``,
                     ``mxu_sram_sp``,
                     ``mxu_sram_2p``
==================== ======================== ==========================================================

3 Data flow and schedules
=========================

3.1 Sizes
---------

The sizes of one tile and one K chunk of 16 follow from the tile shape, the
array and the stream width. They are given for the built ``COLS = 2``.

================================= ========= ==========================================
Quantity                          Value     Derivation
================================= ========= ==========================================
Products per pass and chunk       8,192     32 x 16 x 16
Products per cycle                8         4 x ``COLS``
Cycles per pass                   1,024     8,192 / 8
Cycles per chunk, three-pass      3,072     3 x 1,024
Cycles per chunk, six-pass        6,144     6 x 1,024
Load beats per chunk              384       (512 A + 256 B values) / 2 values per beat
Drain beats per tile              256       512 results / 2 per beat
Accumulator entries per element   64        512 results / 8 elements
Recurrence of an entry            64        cycles between two updates of one entry
================================= ========= ==========================================

3.2 Load
--------

A chunk is loaded as 256 A beats, k outer and row pair inner, followed by 128 B
beats, k outer and column pair inner. Two A beats make one A word of four rows,
and every B beat is one B word of two columns. The splitters write the h, m and
l terms of a word into the three macros of its operand in one cycle, in both
modes, so a six-pass tile loaded during a three-pass tile finds its low terms.

Each operand macro is read 8 times in every 64 compute cycles, and a read has
priority over a write. A write that meets a read waits in a holding buffer. The
buffer holds one word more than the pipeline from the stream handshake to the
macro write, or ``s_axis_tready`` is lowered ahead of each B read burst, so no
accepted beat is lost. The 128 A writes and 128 B writes of a chunk then take
about 410 cycles, well inside the 3,072 cycles of the chunk being computed.

Each buffer half is free, loading or full. A chunk's half is released when its
last pass ends. The next chunk, and the next tile's first chunk, are loaded
into the other half while the current chunk is computed.

3.3 Compute schedule
--------------------

Within a pass the sequencer steps k from 0 to 15, then a from 0 to 7, then b
from 0 to 7, one step per cycle. Element (r, c) adds A[4a+r][k] times
B[k][2b+c], both of the pass's terms, to entry 8a+b of accumulator r, word half
c. Every entry therefore recurs exactly every 64 cycles, across pass, chunk and
tile boundaries. The element's read-to-write latency is below 64 cycles, so no
forwarding is needed.

The A word for (k, a) is read once at b = 0. The eight B words of k are read
during a = 0, one per cycle, into an 8-word B register that serves a = 1 to 7.
Reads are issued ahead of use by the pipeline depth of the buffers.

The first update of each entry in a tile, which falls in the tile's first 64
compute cycles, uses +0 in place of the read data. Every later update reads the
entry. The accumulators are not cleared otherwise.

3.4 Passes
----------

The pass lists run from the lowest to the highest weight, so small products are
summed before large ones. The scale of a pass is the sum of its term scales (h
0, m 8, l 16), and the product is multiplied by 2 to the minus scale.

============ ================================================== ====================
Mode         Passes (A term, B term)                            Scales
============ ================================================== ====================
Three-pass   (m,h) (h,m) (h,h)                                  8 8 0
Six-pass     (l,h) (h,l) (m,m) (m,h) (h,m) (h,h)                16 16 16 8 8 0
============ ================================================== ====================

3.5 Drain
---------

After the last pass of a tile's last chunk, compute stops until the last write
has landed in the accumulators. The drain then reads the four accumulators one
word per beat in row-major order. The accumulator read port is in use on every
compute cycle, so compute stays stopped until the drain has issued its last
read, about 256 cycles when ``m_axis_tready`` stays high. The beats still in
flight are sent while the next tile computes. A drain waits for the previous
drain to finish.

3.6 Throughput
--------------

A tile of n chunks takes n x 3,072 compute cycles in three-pass mode and n x
6,144 in six-pass mode, plus the pipeline flush and about 256 drain cycles. The
load of 384 beats per chunk is hidden behind compute in both modes. The job's
first chunk is the only load that is not hidden. For K = 256 in three-pass mode
the drain costs about 0.5% of the tile time. The testbench measures the
three-pass chunk time as ``FIGURE three_pass_chunk_cycles``, whose goal is at
most 3,072 cycles.

4 Memories
==========

The ten macros are ASAP7 platform macros behind the wrappers ``mxu_sram_sp``
and ``mxu_sram_2p``. Their word layouts and addresses are listed below.

===================== ======================= ===== ================================================== =======================
Instance              Macro                   Count Word                                               Address
===================== ======================= ===== ================================================== =======================
A term buffer         ``fakeram_256x64``      3     A[4a+i][k] of one term in bits 16i+15:16i          {half, k[3:0], a[2:0]}
B term buffer         ``fakeram7_256x32``     3     B[k][2b+i] of one term in bits 16i+15:16i          {half, k[3:0], b[2:0]}
Accumulator row r     ``fakeregfile_64x64``   4     C[4a+r][2b] in bits 31:0, C[4a+r][2b+1] in 63:32   8a+b
===================== ======================= ===== ================================================== =======================

The single-port macros give read data one cycle after the edge at which
``ce_in`` is high with ``we_in`` low. The data is registered in a flop next to
the macro, so a buffer read is valid two cycles after it is issued. The
two-port register files write at ``wclk`` under ``wmask_in`` and read at
``rclk``. A read and a write of one address in one cycle return the old word.
Each macro clock passes through its own ``mxu_clock_gate``, enabled only in a
cycle with an access, so macro clocks stop when idle and while shifting.

The macros' Liberty views are typical only. Their instances carry a 10% derate,
and every figure in this document that rests on them (macro timing, macro power
and the IR budget) is an estimate. The shipped simulation model of
``fakeregfile_64x64`` has the wrong ports, so all three models in ``models/``
are the project's own.

5 Numerics
==========

The rules below are complete and bit-exact. The reference model implements
them, and ``tests/cases/`` holds vectors generated from it.

5.1 Split
---------

An FP32 value x with sign S, biased exponent E and fraction F[22:0] is split
into the BF16 terms h, m and l as follows. The unbiased exponent e is E - 127
for a normal value and -126 for a subnormal one.

=========================================== ================= ======================== ========================
Class of x                                  h                 m                        l
=========================================== ================= ======================== ========================
NaN (E = 255, F nonzero)                    0x7FC0            0x0000                   0x0000
Inf                                         {S, 0x7F80}       0x0000                   0x0000
Zero                                        {S, 15'b0}        {S, 15'b0}               {S, 15'b0}
Normal or subnormal, x[30:16] nonzero       x[31:16]          F[15:8] x 2^(e-7)        F[7:0] x 2^(e-7)
Subnormal, x[30:16] zero (below 2^-133)     0x7F81 or 0xFF81  F[15:8] x 2^(e-7)        F[7:0] x 2^(e-7)
=========================================== ================= ======================== ========================

The m and l values carry the sign S and are encoded exactly as BF16, normal or
subnormal. A byte of zero gives {S, 15'b0}. Every finite x is then exactly h +
m x 2^-8 + l x 2^-16, where a marker counts as zero. The fixed scales keep the
split exact down to the smallest subnormal, because a byte times 2^(e-7) is
never below 2^-133.

A value below 2^-133 would have a zero h, and Inf times such a value would then
give NaN instead of Inf. Its h is therefore a marker code, 0x7F81 for a
positive value and 0xFF81 for a negative one. These are BF16 NaN codes that the
split never produces otherwise. The split stays a plain truncation for these
values, and h is never rounded up to the smallest subnormal. That rule would
leave an opposite-signed remainder in m and l and give a product several
times too large in six-pass mode (the Ajman-MXU design review, case S5).

5.2 Element operation
---------------------

The element takes an accumulator value acc, an A-side term a, a B-side term b,
the pass scale s and the flag hh of the (h,h) pass. A BF16 term is a marker if
it is 0x7F81 or 0xFF81, and NaN if it has an exponent of 255, a nonzero
fraction and is not a marker. The product is decided by the first matching row
below.

===== ============ ==================================================== ==================================
Rule  Pass         Terms                                                Result
===== ============ ==================================================== ==================================
1     not (h,h)    either term Inf, NaN or a marker                     acc unchanged
2     (h,h)        either term NaN                                      0x7FC00000
3     (h,h)        one term Inf and the other zero                      0x7FC00000
4     (h,h)        one term Inf and the other Inf, nonzero or a marker  Inf product, sign Sa xor Sb
5     (h,h)        either term a marker                                 acc unchanged
6     any          either term zero                                     acc unchanged
7     any          both finite and nonzero                              finite product P
===== ============ ==================================================== ==================================

An Inf product gives 0x7FC00000 if acc is NaN or Inf of the opposite sign, and
the Inf product otherwise.

A finite product is P = ma x mb x 2^(ea+eb-s), exact in 16 bits, where ma and
mb are the 8-bit significands. The result is acc + P rounded once to FP32 with
round to nearest, ties to even. Subnormal results are kept (gradual underflow),
and a sum at or above (2 - 2^-24) x 2^127 in magnitude becomes Inf of its
sign. An exactly zero sum gives +0. A nonzero sum that rounds to zero keeps its
sign. If acc is NaN the result is 0x7FC00000, and if acc is Inf the result is
acc.

Every NaN the element produces is 0x7FC00000, and no flags are raised. An
unchanged acc is passed on bit for bit, including -0. The accumulators start a
tile at +0 and never hold a NaN other than 0x7FC00000.

5.3 Accumulation order
----------------------

Each entry C[row][col] is updated in this order: for each chunk in K order, for
each pass in the list order of section 3.4, for k = 0 to 15 within the chunk.
The order is part of the result, because each update rounds. A tile of one
chunk in three-pass mode with every A = 1 + 2^-8 and every B = 1 gives exactly
16.0625 in every entry, and two chunks give 32.125.

5.4 Accuracy
------------

Three-pass mode omits the pairs (m,m), (l,h), (h,l) and smaller ones. For
normal operands these are below 2^-13 of the product. Six-pass mode omits only
(m,l), (l,m) and (l,l), which are below 2^-21 of the product. Each update adds
one rounding of the running sum. An operand below 2^-141 has a marker for h and
a zero m, so in three-pass mode it contributes nothing, except that Inf times
it stays Inf. For example, A = 2^-149 times B = 2^127 x (1 + 255 x 2^-23) gives
exactly 2^-22 in six-pass mode, against a true product 3 x 10^-5 larger, and +0
in three-pass mode.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The block has three clock inputs, listed below.

============ ========= ======================= ==========================================================
Clock        Period    Source                  Use
============ ========= ======================= ==========================================================
core_clk     1.25 ns   port                    Every unit except the control registers
ctrl_clk     2.5 ns    port                    AXI4-Lite and registers. Synchronous divide-by-two of
                                               core_clk, rising edges aligned with every second core_clk
                                               rising edge
test_clk     4.0 ns    port                    Shift and capture, asynchronous to both
============ ========= ======================= ==========================================================

Paths between core_clk and ctrl_clk are timed as synchronous. A ctrl_clk level
is stable for two core cycles. A core event that the control side must see is
held as a level until the control side acknowledges it, in a four-phase
handshake. The AXI4-Lite ports are timed against ctrl_clk.

6.2 Resets
----------

Each reset input is asynchronous and active low. It passes through a
two-flop synchronizer (``mxu_sync``) into a synchronous reset of its own
domain, so assertion and release both take 2 to 3 edges of the domain clock.
All other flops use synchronous resets, because ASAP7 has no scan flop with an
asynchronous reset. The synchronizer flops are not scan flops. The effect of
each reset alone is listed below and detailed in the Ajman-MXU interface.

============ ============================== ========================================================
Reset        Domain                         Effect alone
============ ============================== ========================================================
core_rst_n   core_clk logic except the ring Aborts the job, idles both streams, keeps the
                                            accumulator contents
ctrl_rst_n   ctrl_clk logic                 Registers to defaults, AXI4-Lite not ready, a running
                                            job completes
============ ============================== ========================================================

The block has no ring reset port, and the ring stages have no reset. A ring
reset released while beats are in flight would drop them, and the ring's
latency is fixed at two cycles for the whole tile ring. Two cycles with
``ring_in_valid`` low clear the valid bits after power-up.

6.3 Modes
---------

The ports ``test_mode`` and ``scan_en`` select the three modes, which are also
the sign-off modes.

========= ========== ========= ========================================================
Mode      test_mode  scan_en   Group clocks
========= ========== ========= ========================================================
func      0          any       core_clk, and ctrl_clk for the control registers
shift     1          1         test_clk from tap g of the delay line for group g
capture   1          0         test_clk from tap 0 for every group
========= ========== ========= ========================================================

7 Scan
======

7.1 Groups and clocks
---------------------

The scan flops are divided into four shift groups, g0 to g3, each holding 22 to
28% of them. Units are assigned to groups through their clock connection in
the top module, in data-flow order from the load and operand buffers (g0) to
the drain and control (g3). The assignment is tuned to the synthesis counts.

The delay line ``mxu_clock_delay`` gives taps of test_clk at 0, 200, 400 and
600 ps at the typical corner, about 0, 290, 580 and 870 ps at SS. For each group
g, ``mxu_clocks`` forms:

* ``scan_en_retimed[g]``, a flop on the falling edge of tap g with D =
  ``scan_en``, without reset and not a scan flop
* ``scan_en_group[g]`` = ``scan_en_retimed[g]`` AND ``test_mode``
* ``group_test_clk[g]`` = tap g while ``scan_en_group[g]`` is high, else tap 0
* ``group_clk[g]`` = ``group_test_clk[g]`` while ``test_mode`` is high, else
  core_clk, and ``ctrl_group_clk`` in the same way from group 3 and ctrl_clk

The falling-edge retiming switches each tap mux while both of its inputs are
low. In functional mode test_clk may be stopped, which leaves the retiming flop
without clock or reset, so its output is gated with ``test_mode``. All clock
muxes sit together at the clock root, so the four group trees and the control
tree start from one point. They are evened out by delay buffers right behind
their muxes, which the functional and the test clock pass alike, so the trees
stay balanced in capture as well as in functional mode. Buffers in front of
the muxes would balance only the clock that passes them.

7.2 Clock gates
---------------

``mxu_clock_gate`` wraps the kit ICG with ENA = enable AND NOT scan_enable and
SE = test_enable. Logic clock gates take ``scan_en_group[g]`` as their test
enable. In shift the gated clocks then run, and in capture the functional
enable decides, so a stuck enable is observable. Macro clock gates take a test
enable of 0, so macro clocks stop while shifting.

7.3 Chains
----------

There are 16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]``, whose lengths
differ by at most 10 flops. The groups are concatenated in shift order g0 to g3
and cut into 16 chains, ordered by location within each group. A lockup latch
(DLLx1, transparent while the launching clock is low) is placed at each group
crossing, and behind ``scan_in`` for every chain that starts outside g0,
because the tester launches on tap 0. No chain ends on the first stage of a
synchronizer. ``scan_in`` and ``scan_out`` are gated by ``test_mode`` next to
their pins. Scan flops, lockup latches and stitching are inserted by the layout
scripts after the floorplan and the first global placement.

7.4 Timing in shift
-------------------

In shift only the scan paths are timed. Every scan flop selects SI, so its D
checks are not timed. Clock-gate enables are forced inactive, and the macros'
clocks are stopped. The functional outputs are not compared in shift, so they
are not timed. Without these exceptions a functional path from an early group
into a later one would need up to 870 ps of hold padding at SS, while the
lockup latches cover only the chain links.

``scan_en`` is held by case analysis in ``func`` and ``shift`` and timed in
``capture``, where it must reach every retiming flop within the test budget.
The scan port registers sit on different taps, so the sign-off configuration
lists them as registers clocked apart, with the stagger as the reason.

8 Floorplan
===========

8.1 Outline
-----------

The outline is a rectangle of about 2.2 to 1, long side east-west, at 52%
starting utilization of standard cells and macros over the core. The plan's
first estimate and the outline fixed at RTL freeze are derived below.

================================== ============= ============================================
Quantity                           Estimate      Derivation
================================== ============= ============================================
Standard cells                     5,500 um2     48,000 instances x 0.115 um2
A term macros                      2,107 um2     3 x 16.72 x 42.0 um
B term macros                      1,053 um2     3 x 8.36 x 42.0 um
Accumulator macros                 936 um2       4 x 8.36 x 28.0 um
Core area                          18,500 um2    (5,500 + 4,096) / 0.52
Core outline                       202 x 92 um   height sqrt(18,500 / 2.2), width 2.2 x height
================================== ============= ============================================

The synthesized design is about half the planned size, with 24,344 standard
cells of 3,511 um2 and the ten macros, 24,354 instances in all (run 1),
since ``COLS`` is at its maximum and no logic is added to reach a size. The core then needs about 14,630 um2 at 52%.
The packed north band (section 8.2) sets the core width at 179.226 um, and 302
rows of 0.27 um set its height at 81.540 um. The outline is fixed as these
dimensions and is not recomputed from the cell area.

================================== ============================================
Quantity                           Value
================================== ============================================
Core                               179.226 x 81.540 um, origin at 1.08 um
Die                                181.386 x 83.700 um, 15,182 um2
Starting utilization               (3,511 + 4,096) / 14,614 = 52.06%
Aspect ratio                       2.20 to 1
================================== ============================================

A core of 303 rows would put the die at 15,254 um2, over the limit of
15,250 um2. The RTL was frozen at commit ``5206c40``, and this outline was
fixed with it. The first layouts (runs 1 to 5) used a die of 203.4 by 93.7 um
at 41.3%, with the accumulator pairs 30 um apart. A later RTL change needs a
reason from a report, a review or a failing test.

8.2 Regions
-----------

The floorplan follows the data flow from the south pins through the operand
buffers and the array to the drain. The regions are listed below.

========================== ====================================================================
Region                     Place
========================== ====================================================================
Ring stage 1, ring inputs  Column at least 14 um wide along the west edge
Ring stage 2, ring outputs Column at least 14 um wide along the east edge
Operand macros             North edge, west part, A and B macro of one term as a facing pair
                           (MY beside R0) with a 6 um pin channel between them
Accumulator macros         North edge, east part, as two facing pairs (rows 0 and 1, rows 2
                           and 3) exactly 8.0 um apart, each pair above its array rows
Load and splitters         South-west, under the operand macros, next to the ``s_axis`` pins
Feed and B register        Centre, between the operand channels and the array
Array                      Centre-east, element pair r under accumulator r
Drain                      South-east, next to the ``m_axis`` pins
Control and clock root     South centre, next to the AXI4-Lite, clock and test pins
========================== ====================================================================

Macros keep the orientations R0, MY, MX or R180, so their pins stay on a
vertical edge reached by M4. Each macro has a halo, and gaps between macros
that are too narrow for tapped rows are blocked. Rows shorter than 14 um beside
a macro get no tap cells, which sets the width of the ring columns. The north
band then uses 2 x (14 + 2) + 93.24 + 45.44 + 8.0 + 0.54 = 179.2 um, which is
the core width. Here 93.24 um is the three operand pairs (16.72 + 6 + 8.36 um
each), 45.44 um the two accumulator pairs (8.36 + 6 + 8.36 um each), 2 um the
halo beside each ring column and 0.54 um the room to snap the macros to the
site grid. Below and beside the band about 8,400 um2 can take cells, of which
the placed design fills about 58%. The region under the accumulators, where
the array sits, is about 3,000 um2.

The ring pins are spread over the full height of the west and east edges on M4
and M6. Every other pin is on the south edge.

8.3 Ring and broadcast routing
------------------------------

The ring's 513 wires run the full width. Over the macros only M5 to M7 are
free, so the ring uses M6 there and M4 and M6 over the logic. A core height of
81.5 um gives about 1,270 M6 tracks, of which the ring needs 40%. The 30 um
deep accumulator band leaves about 470 M6 tracks over it, so part of the ring
crosses the array region on M4 and M6. Any M6 power
structure must leave at least 600 M6 tracks free across the core height. The
A and B broadcasts run from the feed to the array north-south on M5 and M7
where they cross the ring. Ring repeaters are placed in the logic band.

8.4 Power grid
--------------

The grid is made of M1 and M2 rails, vertical M5 straps, and an M8 and M9 mesh
reached through via stacks from M5. Signals use M1 to M7 and never M8 or M9.
The chip's bumps stand on a 50 um pitch over the block, with VDD and VSS in a
checkerboard, so no two bumps are closer than 50 um and the nearest bumps of
one rail are 70.7 um apart. The block requires the chip to place it with the
die centre midway between four bumps and a VDD bump nearest the south-west
corner. Measured from that corner, the bump centres are listed below.

====== ======================== ========================
Rail   y = 16.85 um             y = 66.85 um
====== ======================== ========================
VDD    x = 15.693, 115.693 um   x = 65.693, 165.693 um
VSS    x = 65.693, 165.693 um   x = 15.693, 115.693 um
====== ======================== ========================

A shift of more than about 6.85 um north or south moves a row of pads off
the die. Each bump feeds the M9 straps that cross its pad (20 um across), and
those points are the sources of the IR analysis. The budget covers the
block's own grid from these points down to the cell rails. The drop above them
belongs to the levels above, since drops at different levels add.

The static drop limit is 3% per rail at 1.25 times the peak power. The drop is
linear in current, so the specification's limit at the peak power itself is
3% / 1.25 = 2.4%. The peak is the power of the six-pass workload with random
operands and the ring toggling every cycle, taken over the steady compute
window only. The window excludes the first load and the drain, because a
six-pass tile of one chunk spends only 6,144 of about 6,800 cycles in compute
(after about 403 load cycles and before 256 drain cycles), so an average over
the whole run understates the peak. Shift with random fill is judged in the
same way over its shift window.

The specification's macro powers are estimates. The sign-off adds a
configured figure to each macro's own Liberty power, so each macro is modelled
at the larger of the estimate and its Liberty power on the six-pass workload.
Both rest on typical-only views.

============================= ========== ========== ============ ===============
Macro                         Count      Estimate   Liberty      Modelled
============================= ========== ========== ============ ===============
Operand buffer                6          1.2 mW     0.21-0.30 mW 1.2-1.3 mW
Accumulator                   4          2.5 mW     4.40 mW      4.40 mW
============================= ========== ========== ============ ===============

The macros draw no power in shift beyond their leakage. The peak power of the
first layout was 55.2 mW with 36.3 mW of macros, which counted the estimate on
top of the Liberty figure. With four bumps per rail, and the worst cell about
68 um from its nearest bump of the rail, the drop scales to about twice the
1.40% of that layout unless the power falls. The M8 and M9 straps are at the
widest and closest that the kit allows. The floorplan IR run, with the macro
powers above and a third more than the measured cell power on the logic, must
show at most 2.0% before routing starts.

9 Timing
========

9.1 Clocks and corners
----------------------

Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV and
extracted parasitics. The clock uncertainties are listed below.

========= ========== ========= ================== ==================
Mode      Clock      Period    Setup uncertainty  Hold uncertainty
========= ========== ========= ================== ==================
func      core_clk   1.25 ns   38 ps              8 ps
func      ctrl_clk   2.5 ns    38 ps              8 ps
shift     test_clk   4.0 ns    120 ps             8 ps
capture   test_clk   4.0 ns    120 ps             8 ps
========= ========== ========= ================== ==================

9.2 Port budgets
----------------

The port budgets are the specification's and stand in the locked limits. Each
is the external delay as a share of the clock period.

=================== ========================================== =========== ============
Interface           Ports                                      Clock       Budget
=================== ========================================== =========== ============
Load stream         ``s_axis_*``                               core_clk    0.50 ns in and out
Drain stream        ``m_axis_*``                               core_clk    0.56 ns in and out
Ring in             ``ring_in_*``                              core_clk    0.675 ns
Ring out            ``ring_out_*``                             core_clk    0.625 ns
Control             ``s_axil_*``, ``irq``                      ctrl_clk    1.0 of 2.5 ns
Test, every port    in ``shift`` and ``capture``               test_clk    1.6 of 4 ns
=================== ========================================== =========== ============

9.3 Pipelining
--------------

Every top-level output except ``scan_out`` is driven by a flop or a tie. The
macro outputs and the accumulator read data are registered next to their
macros. The element is pipelined in six stages, which leaves each stage about
1.05 ns of logic at SS after uncertainty, OCV, setup and clock-to-output.

The ring input leaves 1,250 - 675 - 38 = 537 ps from pin to stage 1, and the
output leaves 1,250 - 625 - 38 = 587 ps from stage 2 to pin. Both stages
therefore sit at their edges, and the span between them, which crosses nearly
the full width over the macros and the array, has the whole cycle.

10 Size parameter
=================

``COLS`` is the number of array columns, legal from 1 to 2 and built as 2.
Only ``COLS = 2`` is signed off. The ports, registers, stream formats and
numerics do not change with ``COLS``, and the ID register reports it in bits
7:0. The sizes that follow from it are listed below.

================================== ============= ============= =====================================
Quantity                           COLS = 1      COLS = 2      Rule
================================== ============= ============= =====================================
Elements                           4             8             4 x COLS
Products per cycle                 4             8             4 x COLS
Cycles per pass                    2,048         1,024         8,192 / (4 x COLS)
Cycles per chunk, three-pass       6,144         3,072         3 x cycles per pass
Cycles per chunk, six-pass         12,288        6,144         6 x cycles per pass
Accumulator entries per element    128           64            512 / (4 x COLS)
================================== ============= ============= =====================================

With ``COLS = 1`` the schedule is k, then column half (0 and 1), then a, then
b. Element (r, 0) handles column 2b plus the half and writes only that half of
the word through ``wmask_in``, so every entry still recurs every 64 cycles.
Only ``COLS = 2`` meets the throughput of 8 products per cycle.

11 Figures from runs
====================

The figures below come from the implementation runs, which are recorded in
``runs/``, from the testbench and from the floorplan IR runs. Each names the
run that made it. Cell counts are of standard cells. The synthesized netlist
of run 1 holds 24,354 instances, the 24,344 standard cells that sign-off
counts as ``synth_cells`` and the ten macros.

================================== =================== =============================================
Figure                             Plan                Measured
================================== =================== =============================================
Standard cell instances            48,000              24,344 synthesized (run 1), 31,459 placed
                                                       with taps, tree and hold buffers (run 12)
Standard cell area                 5,500 um2           3,511 um2 synthesized (run 1), 4,630 um2
                                                       routed with the hold buffers (run 12)
Core outline                       202 x 92 um         179.226 x 81.540 um, die 181.386 x 83.700 um
                                                       (run 6 onward)
Starting utilization               52%                 52.06% (run 6 onward)
Scan flops per group               22 to 28% each      24.9, 24.3, 24.3 and 26.4% (run 12)
Peak functional power              about 50 mW         43.1 mW on the six-pass workload, 25.2 mW
                                                       of it in the macros (run 12)
Static IR drop at floorplan        at most 2.0%        1.30% VSS at 49.8 mW with the macro powers
                                                       of section 8.4 (run 6)
Static IR drop at sign-off         at most 2.4%        1.32% functional, 0.27% shift (run 12)
Three-pass chunk cycles            3,072               3,072 (testbench run three_pass)
================================== =================== =============================================

The macro timing and power behind these figures are estimates, because the
macros have typical-only Liberty views.

12 Release 1.1
==============

12.1 Change
-----------

Release 1.1 adds one function: the drain stall event of the Ajman-MXU
interface, sections 3.1 and 3.2. Everything else behaves as in release 1.0.

The drain unit counts the cycles in a row in which ``m_axis_tvalid`` is high
and ``m_axis_tready`` low. The count has 13 bits and stops at 4,096, and it
returns to zero in any cycle in which no beat is offered or a beat is taken.
The 4,096th stall cycle sets a pending flag, which raises ``stall_event``, a
level that the drain unit holds until the control registers acknowledge it, as
the sequencer does for DONE and TLAST_ERROR. The control registers gain EVENTS
bit 4, IRQ_ENABLE bit 4 and the acknowledge flop, and the ID reads version 2.
A core reset clears the count, the flag and the level.

12.2 ECO rule
-------------

Release 1.1 is a functional ECO on the signed-off database of release 1.0.
The RTL, constraints and scripts of release 1.0 stay as they are, so ``make``
still rebuilds that database. The RTL and testbench changes are patches in
``eco/drain_stall``, which make applies to a copy of the sources under
``build/``. The ECO is a scripted stage on the routed 1.0 database, and it
has a sign-off configuration of its own, ``signoff/mxu-drain-stall.toml``,
with the same limits, a frozen table and its own targets.

12.3 Logic change
-----------------

The patched copy is synthesized with the frozen synthesis script. Synthesis
keeps register names but restructures logic far from the change, so the
change is not read from a netlist difference. ``scripts/eco_logic.py``
simulates the frozen netlist, the patched netlist and the routed layout with
the same random values on registers, ports and macro outputs, and takes a
register, macro, clock gate or output as changed where the two netlists give
it different values. A changed input is driven from a layout net whose fan-in
has the same structure in the frozen netlist and the same values in the
layout, and otherwise from cells copied from the patched netlist. The
sign-off equivalence check proves the result against the patched netlist.

The estimate before the layout work and the derived change are listed below.

================================== ======================= =======================================
Item                               Estimate                Derived
================================== ======================= =======================================
Flops added                        about 20                18: count 13, pending, event,
                                                           acknowledge, EVENTS[4], IRQ_ENABLE[4]
Logic cells added                  a few hundred at most   88
Registers with a new fan-in        interrupt, read data    4: ``irq``, read data bits 4, 8 and 9
Old cells left without a load      a few                   7, removed
Registers kept by name             every one               6,142 of 6,142
================================== ======================= =======================================

12.4 Physical change
--------------------

``flow/eco_function.tcl`` applies the change to the routed 1.0 database with
every start cell locked. Each new cell starts at the mean place of the cells
that it connects to and is legalized on a free site, the fill cells having
been taken out. The new flops become scan flops. Each takes the leaf of its
group's clock tree whose buffer is nearest, and the nearest scan enable
buffer of its group. All 18 lie in g3, whose share becomes 26.6%. Each new
flop is stitched in after the nearest g3 flop whose successor is also in g3,
so no lockup latch is needed, into a chain that stays within eight flops of
the shortest. The wires of every net whose pins changed are taken up.

The routing and the timing repair of every mode at SS and FF reuse the 1.0
ECO scripts, with the start cells kept from sizing and removal, so the repair
adds buffers and sizes new cells only. The flow's final steps then write the
database, netlist, parasitics and GDS as the variant ``drain_stall``.

12.5 Targets
------------

The ECO targets were set from the plan before its first layout run. They stand
as goals in the sign-off configuration of release 1.1.

================================== ============ ============================================
Figure                             Target       Derivation
================================== ============ ============================================
Cells added                        at most 500  about 105 logic cells, up to 100 repair
                                                buffers, up to 300 fill cells
Cells moved                        0            start cells stay where they were routed
Nets rerouted                      at most 1000 changed nets, new scan and clock loads,
                                                repair nets and neighbours
================================== ============ ============================================

13 Release 1.2
==============

13.1 Purpose
------------

Release 1.2 has the function of release 1.1, from the same RTL and the same
synthesis, in a new layout with the outline, pins and pin order of releases
1.0 and 1.1, so its abstract replaces theirs unchanged. It takes out the hold
cells of release 1.1 at their causes, to use less power and area.

13.2 Build rule
---------------

The release 1.1 netlist goes through the flow as the variant ``recovery``,
with its own settings (``flow/recovery.mk``) and build folder
(``build/recovery``). It shares every release 1.0 script that it does not
change: floorplan, scan insertion and stitching, pin constraints, power grid,
clock root, detailed placement, tree preparation and the routing of repair
steps. Its own hooks and settings are listed below.

============================== ==============================================================
Hook or setting                Change from release 1.0
============================== ==============================================================
``recovery_pins.tcl``          Fixes every signal pin where the release 1.0 flow placed it
``recovery_cts.tcl``           Macro clock buffers, ring input clock, common delay (13.3)
``CTS_ARGS``                   The tree builder sizes its buffers from BUFx4f to BUFx12f
``HOLD_SLACK_MARGIN``          -0.01 ps after the tree and at global route (13.4)
``recovery_port_hold.tcl``     Input port buffers sized to hold buffers after routing (13.4)
``recovery_eco.tcl``           Routed repair at a 5 ps hold margin, missed ends only, and
                               shift outputs held to the latest register near the mean
``recovery_clock_report.tcl``  Judges the ring input stage as a tree of its own
============================== ==============================================================

13.3 Clock schedule
-------------------

Behind the tree, every clock pin of the block stays behind the root muxes, so
the functional and the test clock pass the same buffers and the shift
stagger stays as drawn. The schedule is listed below.

========================== ===================================================== ==========================
Sinks                      Clock path from the group's root mux                  Aim
========================== ===================================================== ==========================
Macro clock gates          BUFx24 beside the mux, then a BUFx12f in the middle   lead the registers that
                           of each run of gates within 40 um                     drive the macros at FF
Ring input stage (512      BUFx24 beside the mux, a BUFx24 in the middle of the  25 ps ahead of the mean
flops behind 8 gates)      ring column, a BUFx12f beside each run of gates       at FF, at most 50 ps at
                           within 12 um; leaf buffers inside the ring column     SS (clocks check: 62.5)
Every other register       Common delay buffer (BUFx4) behind the mux, then the  the mean arrival
                           balance buffers and the group tree
========================== ===================================================== ==========================

The number of common delay buffers is chosen by the hook: it adds one while
the ring registers lag the 25 ps lead at FF and one more would not take their
lead at SS past 50 ps. The ring column is a placement region that keeps
every other cell out, so every buffer of the ring clock joins its group. The
load stream entries stay on their tree, since their early clock moved the
padding onto the load unit's own paths.

13.4 Hold repair
----------------

The margins of each repair step and their reasons are listed below.

============================== ============ ===========================================================
Step                           Margin       Reason
============================== ============ ===========================================================
After the tree, global route   -0.01 ps     The layout tool's repair timer gives no credit for a shared
                                            clock path and, at 0 or more, pads every end that meets hold
                                            narrowly; the routed steps see extracted wires
Input port buffers, routed     5 ps         Each input's own buffer becomes the smallest of HB2xp67,
                                            HB3xp67 and HB4xp67 that meets the margin, where setup keeps
                                            20 ps, in capture FF, func FF, capture SS and func SS order
Routed repair, per mode        5 ps, missed The hold goal (4 ps) and 1 ps for the difference between the
and corner                     ends only    layout tool's extraction and sign-off's
============================== ============ ===========================================================

In shift the registers spread over the four taps, and the register that the
port delays take as reference can differ between the layout tool and
sign-off by tens of picoseconds. The routed repair in shift holds the outputs
to the latest late arrival among the registers within 5 ps of the one
nearest the mean.

14 Release 1.3, the 900 MHz grade
=================================

14.1 Purpose
------------

Release 1.3 is a speed grade of the block for the tile's faster parts. It
runs ``core_clk`` at 900 MHz with the function of release 1.1, synthesized
again from the same RTL at the grade's clock and laid out in the outline,
pins and pin order of releases 1.0 to 1.2, so its abstract replaces theirs
unchanged and only its timing models differ. Releases 1.0 to 1.2 stay as
they are at 800 MHz.

14.2 Clocks
-----------

The grade's clocks are listed below. The uncertainties, the test clock and
its stagger are those of section 9.1.

========= ========== ========= ================== ==================
Mode      Clock      Period    Setup uncertainty  Hold uncertainty
========= ========== ========= ================== ==================
func      core_clk   1.111 ns  38 ps              8 ps
func      ctrl_clk   2.222 ns  38 ps              8 ps
shift     test_clk   4.0 ns    120 ps             8 ps
capture   test_clk   4.0 ns    120 ps             8 ps
========= ========== ========= ================== ==================

Every bound that the constraints derive from a period takes the grade's:
the raw resets are bounded to 1.111 ns (``core_rst_n``) and 2.222 ns
(``ctrl_rst_n``) in every mode. The grade's constraints stand in
``constraints/mxu-900`` and its design description, which the testbench
and the power workload take their periods from, states the same periods.

14.3 Port budgets
-----------------

The port delays stay in nanoseconds as section 9.2 gives them, which is
stricter than shares of the shorter period, because every port has a
register at its edge and the grade can sit beside blocks that were not
budgeted again. The table gives what each leaves inside the block at
1.111 ns after the setup uncertainty.

=================== ============ ============== ==============
Interface           Delay        Left at        Left at
                                 1.111 ns       1.25 ns
=================== ============ ============== ==============
Load stream         0.50 ns      573 ps         712 ps
Drain stream        0.56 ns      513 ps         652 ps
Ring in             0.675 ns     398 ps         537 ps
Ring out            0.625 ns     448 ps         587 ps
Control             1.0 ns       1,184 ps       1,462 ps
=================== ============ ============== ==============

The ring input stage is clocked ahead of the mean arrival that the port
delays count from (14.5), which takes its lead off the 398 ps of its
registers. The stage's eight clock gates take ``ring_in_valid`` on their
enables, and with their own clock earlier still and 69 ps of setup they
have about 207 ps from the pin at SS.

14.4 Build rule
---------------

The release 1.1 sources are synthesized with the grade's functional
constraints, and the netlist goes through the flow as the variant
``grade900``, with its own settings (``flow/grade900.mk``), constraints and
build folder (``build/grade900``). Up to placement its settings are those
of release 1.2. It shares every script of the earlier releases that it does
not change. Its own hooks and settings are listed below.

============================== ==============================================================
Hook or setting                Change from release 1.2
============================== ==============================================================
``constraints/mxu-900``        The constraints of section 9 at the periods of 14.2
``grade_cts.tcl``              Ring input lead derived from the period (14.5)
``grade_eco_design.tcl``       Slew and capacitance repair after routing in capture, where the
                               scan enable nets switch
Routed hold margin             6 ps on missed ends only, for port buffers and repair (14.6)
``grade_clock_report.tcl``     Ring input limit derived from the period (14.5)
============================== ==============================================================

14.5 Clock schedule
-------------------

The schedule is that of section 13.3 with the ring input stage's lead taken
from the clocks check's window of 5% of the period, 55.6 ps. The hook adds
common delay behind every root mux while the ring registers lag a lead of
40% of the window at FF (22.2 ps), and stops before one more buffer would
take the earliest ring register at SS past the own check's limit less 8 ps
for the routed wires (42.6 ps). The own clock tree check allows the window
less 5 ps (50.6 ps), for every ring register at every corner.

14.6 Hold repair
----------------

The margins are those of section 13.4, except that the routed port buffer
sizing and repair steps work to 6 ps on missed ends only. At 5 ps the last
routing of the first grade layout left a ring input at +3.9 ps in capture at
FF, against the hold goal of 4 ps.

14.7 Timing models and views
----------------------------

The grade's views are built by ``make grade-handoff`` into
``build/handoff-grade900``: GDS, abstract, Liberty models per mode and
corner, SPEF, constraints, netlist, pin order, chain description and drop
maps. The abstract equals that of release 1.0 in outline and pins. The
Liberty models and constraints are those of the grade, written from its
own constraints at 1.111 and 2.222 ns, and must not be mixed with the
800 MHz views. The integration notes list which views belong to which
grade.

14.8 Power
----------

Power scales with the clock. The macro estimates of section 8.4 become
1.35 mW for each operand buffer and 2.81 mW for each accumulator, and stay
zero in shift. The sign-off configuration adds 1.125 mW to each operand
buffer's own Liberty power (1.0 mW at 800 MHz, scaled by 900/800), which
brings every operand buffer to at least 1.35 mW. The accumulators' Liberty
power, about 4.95 mW at 900 MHz, stays over their estimate. The power
workload runs at the grade's period, so its window and activity follow the
grade's clock.

The table gives the sign-off power and static drop of the grade (run 22)
beside those of release 1.2 at 800 MHz (run 19).

============================== ================== ==================
Figure                         Release 1.2        Grade
============================== ================== ==================
Power, six-pass window         41.74 mW           46.99 mW
Macros, six-pass window        23.87 mW           26.84 mW
Power, shift window            8.69 mW            8.87 mW
Static drop, functional        1.31%              1.46% (10.3 mV)
Static drop, shift             0.27%              0.30% (2.1 mV)
============================== ================== ==================


15 Release 1.4, spare cells
===========================

15.1 Purpose
------------

Releases 1.0 to 1.3 hold no spare cell, so a logic fix found after the base
layers are fixed would need a new layout and a full mask set. Release 1.4
is the 800 MHz block of release 1.2 laid out again with spare cells in the
base layers: the release 1.1 netlist, outline, pins, pin order, macro
places, power grid, clock schedule and input port hold sizing of release
1.2, so its abstract replaces theirs unchanged. Its function is that of
release 1.1, and the spare cells take no part in it.

15.2 Spare islands
------------------

The spares stand as islands, each a fixed set of cells of the masters that
the synthesized netlist already uses in its control and datapath logic,
within the cells that the flow allows, apart from the hold buffer.

============================== ============ ===================================
Cells of an island             Master       Use
============================== ============ ===================================
Scan flop, 2                   SDFHx1 RVT   New state
Two-input NAND, NOR, 2 each    x1 RVT       Decode and gating
Inverter 2, buffer 1           INVx1 RVT,   Polarity and repair
                               BUFx2 LVT
AOI22, OAI22, 1 each           x1 RVT       Multiplexing and enables
Two-input XOR, AND, OR, 1 each x2 RVT       Compare and merge
Tie high, tie low, 1 each      x1 LVT       Inputs of unused spares
Hold buffer, 1 (control and    HB3xp67 RVT  Hold on a new input path
stream islands only)
============================== ============ ===================================

An island takes 1.95 um2 (2.04 um2 with its hold buffer). Its instances
are named ``spare_<zone><index>_<cell>``, the zone being ``c`` for the
control unit, ``s`` for the stream interfaces, ``g`` for the grid and ``w``
and ``e`` for the west and east ring columns.

The islands are placed by query on the globally placed design
(``flow/spare_islands.tcl``), on a grid of 13.5 by 12.42 um over the free
standard cell rows, never in a macro channel, a halo, a keep-out or a ring
column. Extra islands stand along the control registers' row, one for each
16 um of their span, and at the load and drain stream pins. Each ring
column holds three islands of its own, one in each third of its height, as
members of its region, since the macro band leaves a register at the top of
a column more than 40 um from any place outside it. Every sample of the
free area more than 17 um from an island takes one more. Placement then
legalizes them.

Spare gate inputs are tied to their island's tie cells (the inputs of the
NAND, AND and AOI22 gates high, all others low) and their outputs left
open. The gates, tie cells and tie nets are held against removal and
resizing. The flops are not held, so that the clock tree builder can reach
them.

15.3 Spare flops
----------------

A spare flop takes an ungated leaf of the clock of the logic around it:
``ctrl_group_clk`` in the control islands, the group clock of the ring stage
in a ring column, and elsewhere the group clock that most of the eight
nearest functional registers have. Its D input is tied low, it has no
reset pin (a reset term is built from spare gates), and it is stitched into
the 16 chains like any other scan flop, so a flop taken into use later is
already tested and the chains keep their balance. The 90 spare flops count
in the chain lengths (390 to 391) and the group shares (g0 24.9%, g1 and
g2 24.3%, g3 26.6%).

15.4 Spare port buffers
-----------------------

The unread inputs that a revision may read, ``s_axil_wdata[31:16]`` and
``s_axil_wstrb[3:2]``, keep a port buffer with an open output. After the
routed hold sizing of the read bits, each takes the master that most read
bits of its bus have (the slower on a tie), so that a revision reading it
finds the timing of the bits already read at FF. In the release 1.4 layout
the unread ``s_axil_wdata`` bits are on HB3xp67 (10 of the 16 read bits)
and the unread ``s_axil_wstrb`` bits on BUFx2. These buffers count as spare
cells.

15.5 Targets and checks
-----------------------

The spare cells take 2.02% of the standard cell area (accepted range 1.5 to
3%), and every standard cell outside the ring columns lies within 12.5 um
of a complete island (limit 20 um). The own spare cell check
(``scripts/check_spares.tcl``) measures these, each island's contents, the
ties and open outputs, each spare flop's clock, D tie and chain place, the
cover of the control registers by spare flops on ``ctrl_group_clk`` (at
least two within 20 um of each) and the spare port buffers, on the placed
design in continuous integration and on the routed one in ``make
signoff``. The release's goals are in ``signoff/mxu-spares.toml``: setup
at SS at least +40 ps, hold at least +4 ps, power at most 42.5 mW in the
six-pass window and 9.19 mW in the shift window, and at most 4,550 um2 of
standard cells.

The hand-off of release 1.4 adds a spare cell list,
``mxu_spare_cells.csv``, with each spare's instance, master, place,
orientation, island, clock and whether a revision uses it.

16 Release 1.4.1, the first metal revision
==========================================

16.1 Purpose
------------

Release 1.4.1 adds the global interrupt mask IRQ_ENABLE.MASK_ALL and the ID
version 3 (interface document, section 9) to release 1.4 by changing wires
and vias only. Every base-layer cell keeps its master, place and
orientation, fill included. The RTL and testbench changes are patches in
``eco/irq_mask`` on top of those of release 1.1.

16.2 Logic change
-----------------

The patched copy is synthesized with the frozen synthesis script.
``scripts/spare_change.py`` compares the frozen and patched netlists as
section 12.3 describes, and rebuilds each changed sink from nets of the
release 1.4 layout with the spare gate types only, over every pattern of
the sink's inputs, so that input combinations that cannot occur are
don't-cares. The new register takes a spare flop of a control island, and
every register keeps its name. The estimate was written before the
derivation.

================================== ======================= =======================================
Item                               Estimate                Derived
================================== ======================= =======================================
Spare flops                        1                       1, ``spare_c2_flop1`` (MASK_ALL)
Spare gates                        about 10                9: AOI22 4, NAND2 2, NOR2 1, AND2 1,
                                                           OR2 1
Registers with a new data input    MASK_ALL, ``irq``,      the same
                                   read data bits 31, 8
Nets whose pins change             not estimated           28 (9 new)
================================== ======================= =======================================

The gates of read data bit 31 stand in grid islands 13 to 20 um from their
inputs, since the AOI22 gates of the control islands went to MASK_ALL's
next state. ``s_axil_wdata[31]`` and ``s_axil_wstrb[3]`` are read through
their spare port buffers.

16.3 Physical change
--------------------

``flow/irq_mask_edit.tcl`` applies the change to the routed release 1.4
database by moving pins only: it adds, removes, moves and resizes no cell,
refuses a used spare or a cell that is not a spare, and takes up the wires
of every net whose pins changed. ``flow/irq_mask_route.tcl`` routes those
nets alone with the fill in place, on the signal layers M2 to M5, and the
flow's final steps run on the result as the variant ``irq_mask`` without
filling again. With M4 as the top, the M5 wires of a rerouted net were
lost, so M5 changed all the same; with no limit, the routes took M6 and M7
as well. The kit has no antenna rules, so no antenna fix was needed, and a
fix could only change layers, since a diode is a base-layer cell.

============================== ==============================================
Masks                          Release 1.4.1
============================== ==============================================
Changed                        M1 to M5 and the vias V1 to V4
Kept from release 1.4          every base layer, M6 to M9, V5 to V9
============================== ==============================================

``scripts/wire_layers.py`` lists the changed nets and masks against the
release 1.4 layout and fails on a held mask that changed; the sign-off's
frozen check compares the base layers and the held masks.

16.4 Targets
------------

The goals in ``signoff/mxu-irq-mask.toml`` were set before the first
layout: no cell added, at most 40 nets rerouted (the plan's 28 and the
neighbours the router may move), setup at SS at least +40 ps and hold at
least +4 ps in every mode and corner.

17 Release 1.5, the clock root
==============================

17.1 Purpose
------------

Every register clock passes two root muxes, the test mux of its group and
the functional mux. Up to release 1.4.1 each is the kit's AO22x2 with an
inverted select, whose arcs the Liberty gives once for each state of the
other inputs. No mode holds those inputs, so the timer keeps several arcs
for every edge through a mux and takes the fastest for one path and the
slowest for another. Release 1.5 builds each root mux from cells whose
every arc from an input to the output is unconditional at SS, TT and FF,
with the function of release 1.4.1 (drain stall event, MASK_ALL, ID
0x4D58_0302) and the outline, pins, pin order, macro places and power grid
of releases 1.0 to 1.4.1, so its abstract replaces theirs unchanged.

17.2 Mux
--------

The mux module is ``clk_out = NAND(NAND(clk1, select), NAND(clk0,
select_n))`` with the existing select inverter. Its cells are listed below.
Every RVT NAND2 from xp33 to x2 has one unconditional arc per input, while
the AO22x2 has three conditional arcs and a default per input. The first
stage takes NAND2x1, the smallest drive outside the flow's dont-use list,
which bars the xp and x1p sizes, and the output stage NAND2x2, the drive of
the AO22x2 that it replaces. Each clock enters pin A, whose capacitance
range is the narrower, in the first stage.

===================== =========== ==================================== =========
Instance              Cell        Inputs                               Area um2
===================== =========== ==================================== =========
``u_select_inverter`` INVx1_R     ``select``                           0.044
``u_clk1_nand``       NAND2x1_R   A ``clk1``, B ``select``             0.087
``u_clk0_nand``       NAND2x1_R   A ``clk0``, B ``select_n``           0.087
``u_output_nand``     NAND2x2_R   A ``clk1`` branch, B ``clk0`` branch 0.146
===================== =========== ==================================== =========

The nine muxes keep their instance names (``u_test_mux_0`` to ``_3``,
``u_func_mux_0`` to ``_3``, ``u_ctrl_mux``) and add 1.57 um2 to the cell
area. The mux passes a pulse wherever its select changes while the newly
selected or the deselected clock is high, as the AO22 did, so each select
still changes only while both clocks of its mux are low: the retimed scan
enable of group g changes on the falling edge of tap g, and ``test_mode``
changes only while every clock is stopped low. Group 0 keeps both test mux
inputs on tap 0, so that the four group clocks see the same insertion
delay.

The change is the patch ``eco/clock_root/rtl.patch`` on top of those of
releases 1.1 and 1.4.1, and touches only the mux module. The layout netlist
is the release 1.4.1 netlist with each AO22 replaced by the three NAND2
cells (``scripts/clockroot_netlist.py``), proved equal to the patched RTL.
The patched RTL synthesized anew gave a layout 49 um2 and 0.29 mW above
release 1.4 (run 27), from a new optimization of logic that had not
changed.

17.3 Constraints
----------------

The constraints of release 1.4 are copied to ``constraints/mxu-clock-root``
and changed only where they name a mux pin. Capture stops ``test_clk`` at
the ``clk1`` input of all four test muxes, group 0 included, because tap 0
would otherwise reach the output NAND of ``u_test_mux_0`` through both
branches, and the timer would take the faster early and the slower late.
With ``clk1`` stopped, the branch NAND's output is a data input of the
output NAND, whose inferred clock gating check would ask the select to hold
still while tap 0 is low. That check is disabled at the output NAND of the
four test muxes, since the select changes just after the falling edge of
the branch's own tap, and the branch output stays high. The gating checks
on the first-stage select pins stay and are timed.

17.4 Layout
-----------

Release 1.5 is laid out by a copy of the release 1.4 flow, the variant
``clockroot`` (``flow/clockroot.mk``), with the same outline, pins, pin
order, macro places, power grid, spare islands, spare flops and chain
rules. Every script of the earlier flows that found the root through the
AO22's instance or pin names has a copy that finds a mux's select and
output through the nets of its module (``flow/clockroot_mux.tcl``), and
the floorplan and synthesis hold every cell inside a mux. The copies differ
from release 1.4 where its layout showed a need, as listed below.

===================================== ==================================================
Step                                  Change and reason
===================================== ==================================================
Tree behind the muxes                 Tree buffers that the tree builder put between
                                      the cells of a mux are taken out
Tree balance                          A step is a BUFx4, BUFx6f or BUFx12f, whichever
                                      leaves the tree nearest the latest
Ring and macro lead                   The same, against an estimated lead of at most
                                      45 ps at SS, which the routed wires widened by up
                                      to 11 ps
Spare islands                         An island whose vote of the eight nearest
                                      registers is closer than seven to one moves up to
                                      2.2 um to a clearer one
Repair after the tree                 The spare flops are held while it sizes cells
Input port buffers                    Sized to 10 ps, with HB1xp67 as the smallest step
Routed repair                         Hold margin 10 ps, retime margin 35 ps, shift at
                                      FF repaired again last
Parasitics of each repair step        Drawn from a DEF of the database by the extractor
                                      that sign-off uses
===================================== ==================================================

The hold margin is the goal (6 ps), 1 ps for the changes of the later
repair steps and 3 ps for sign-off's timer, which gives the output of a
functional mux's first NAND the late transition of its ``test_mode`` select
input as well as that of its clock, although ``test_mode`` is held in every
mode: up to 3.6 ps on a capture clock at FF. The layout tool's timer takes
the clock input's transition alone. Before the repair read the sign-off
extractor's parasitics, the margins were 14 and 16 ps, for the difference
between the two extractors on the long clock wires of the ring column and
on paths between two group trees, which share no clock path below the test
clock port.

17.5 Targets and checks
-----------------------

The goals in ``signoff/mxu-clock-root.toml`` were set before the first
routed layout: setup at SS at least +40 ps in ``func`` and +30 ps in
``capture``, hold at least +6 ps in every mode and corner, at most 41.92 mW
in the six-pass window and 9.19 mW in the shift window, and at most 4,459
um2 of standard cells. The own checks add three items, and carry over
those of release 1.4 through their copies.

=========================== ========================================================
Check                       Passes when
=========================== ========================================================
Root arcs                   no cell between a clock port and a group clock or
                            ``ctrl_group_clk`` has a conditional arc from an input
                            to its output at SS, TT and FF
Mode change                 a simulation of the routed netlist with its delays at
                            TT, SS and FF, from reset through shift, capture and
                            shift three times twice, shows around each change of
                            ``scan_en`` no high pulse of a group clock or
                            ``ctrl_group_clk`` under 45% of the ``test_clk``
                            period and no low pulse under half the period less the
                            group's tap delay and 100 ps
Function                    the patched RTL is proved equal to release 1.4.1's, and
                            the new mux module equals the old one over all eight
                            input states
Root mux delays             the early and late delay through each mux at one
                            corner lie apart by the derates only (0.95 and 1.05),
                            with 0.5 ps for slew, in every mode
Hold budget                 at most 150 input port buffers on a hold buffer besides
                            the spares, at most 64 of them on the ring inputs, and
                            at most 400 with the hold cells
=========================== ========================================================

The kit's Liberty gives every input pin a capacitance range (NAND2x2 pin
B 1.04 to 1.91 fF, BUFx24 1.70 to 2.27 fF), which the timer loads at its
low end early and its high end late. Every stage's delay and output slew
therefore differ early and late beyond the derates, whatever the cell, and
in capture the timed select's slews join the clock's at the first-stage
outputs. The root mux delay target cannot be met with the kit's Liberty,
and with it the hold budget, whose port paths share no clock path with
their reference register. README section 1.7 gives the figures.

18 Release 1.5.1, the reset repair
==================================

18.1 Purpose
------------

Release 1.5.1 repairs two reset cases of release 1.5 by changing wires and
vias only (interface document, sections 5, 6.2 and 9). The load unit's
mid-packet flag was cleared by a ctrl reset alone, which ended a discard
in progress, so the rest of a cut packet was taken as the next chunk and
every later chunk was one chunk late. The flag is now cleared only while
both domains are in reset. The sequencer raised DONE one core_clk edge
after it cleared its busy state, so a core reset that took effect in that
cycle could clear the event before a ctrl_clk edge had seen either the
event or a busy core, and the job ended with neither DONE nor ABORTED.
DONE is now raised at the edge that clears busy. The TLAST_ERROR and
DRAIN_STALL events arise only while a job runs and at least two core_clk
cycles before it can end, so a core reset that clears them also sets
ABORTED, and they are unchanged. The RTL and testbench changes are
patches in ``eco/reset_repair`` on top of those of releases 1.1, 1.4.1 and
1.5. The ID keeps version 3.

18.2 Logic change
-----------------

The repaired RTL without the clock root patch is synthesized with the
frozen synthesis script and its root muxes are replaced, as release 1.5's
layout netlist was made. ``scripts/spare_change.py`` compares it with that
netlist and rebuilds each changed sink from nets of the routed release 1.5
layout with the spare gate types only (section 16.2). The flag's register
loses its inferred synchronous clear, so synthesis names it by another
type, and the repaired netlist takes the layout's name for it. The
estimate was written before the derivation.

================================== ======================= =======================================
Item                               Estimate                Derived
================================== ======================= =======================================
Spare flops                        0                       0
Spare gates                        about 6                 12: NOR2 4, AOI22 3, INV 2, NAND2 1,
                                                           OAI22 1, AND2 1
Registers with a new data input    the flag, the discard,  the same
                                   ``s_axis_tready``,
                                   DONE and its pending
                                   flag
Nets whose pins change             not estimated           31 (12 new)
================================== ======================= =======================================

The data input of ``s_axis_tready`` has 38 inputs in its cone, so its
mapping rests on random simulation. The edited netlist is proved equal to
the repaired RTL in functional mode, and the sign-off equivalence check
proves the routed layout.

18.3 Physical change
--------------------

The edit and route scripts of release 1.4.1 (section 16.3) apply the change
to the routed release 1.5 database as the variant ``reset_repair``: pins
move between nets, the wires of every net whose pins changed are taken up,
and those nets alone are routed on M2 to M5 with the fill in place.

============================== ==============================================
Masks                          Release 1.5.1
============================== ==============================================
Changed                        M1 to M5 and the vias V1 to V4
Kept from release 1.5          every base layer, M6 to M9, V5 to V9
============================== ==============================================

18.4 Targets
------------

The goals in ``signoff/mxu-reset-repair.toml`` were set before the first
layout: no cell added, at most 40 nets rerouted (the plan's 31 and the
neighbours the router may move), and every goal of release 1.5, whose base
layers the revision reuses (section 17.5). The cell area of the base
layers is release 1.5's, so its goal stays open with release 1.5's. The
own checks of release 1.5 run on the revision's layout, with the spare
check told which spares the change took, and the checks of release 1.4.1
follow: the masks, the setup, hold and slew of every rewired net against
+40 and +6 ps, and the proof of the edited netlist.
