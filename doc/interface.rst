=====================
Ajman-MXU interface
=====================

1 Design
========

Ajman-MXU takes FP32 operands on a 64-bit AXI4-Stream load port, computes one
32 by 16 output tile per K range, and returns each tile on a 64-bit AXI4-Stream
drain port. A job runs one or more tiles with one K depth and one mode, set
through AXI4-Lite registers on ctrl_clk. The block also passes the tile
reduction ring from its west edge to its east edge through two register
stages. This document gives everything that is seen at the ports and
registers of release 1.1, with the load flag and job end rules of release
1.5.1 (sections 5 and 6.2). Section 9 lists how each release differs. The
numerics of the results are given in the Ajman-MXU specification, section 5.

A job runs as follows. Software writes CHUNKS, TILES and CONTROL.SIX_PASS, then
writes CONTROL.START. The unit takes (CHUNKS + 1) x (TILES + 1) chunks on the
load stream, tile by tile and each tile's chunks in K order, and sends TILES +
1 drain packets of 256 beats. After the last drain beat has been accepted,
EVENTS.DONE is set and STATUS.BUSY clears.

2 Ports
=======

The ports of module ``mxu`` are listed below. Every output is driven by a flop
or a tie, except ``scan_out``, which is gated by ``test_mode``.

====================== ===== ====== ========== ===========================================================
Port                   Dir   Width  Clock      Description
====================== ===== ====== ========== ===========================================================
core_clk               in    1                 Core clock, 1.25 ns
ctrl_clk               in    1                 Control clock, 2.5 ns, core_clk divided by two, rising
                                               edges aligned with every second core_clk rising edge
test_clk               in    1                 Test clock, 4.0 ns, asynchronous to the others
core_rst_n             in    1      async      Core reset, active low
ctrl_rst_n             in    1      async      Control reset, active low
test_mode              in    1      static     0 in functional operation
scan_en                in    1      test_clk   Scan shift enable
scan_in                in    16     test_clk   Scan chain inputs
scan_out               out   16     test_clk   Scan chain outputs, 0 while test_mode is 0
s_axis_tdata           in    64     core_clk   Load data, two FP32 values per beat
s_axis_tvalid          in    1      core_clk   Load beat valid
s_axis_tlast           in    1      core_clk   Last beat of a chunk
s_axis_tready          out   1      core_clk   Load beat ready
m_axis_tdata           out   64     core_clk   Drain data, two FP32 results per beat
m_axis_tvalid          out   1      core_clk   Drain beat valid
m_axis_tlast           out   1      core_clk   Last beat of a tile
m_axis_tready          in    1      core_clk   Drain beat ready
ring_in_data           in    512    core_clk   Ring data from the west neighbour
ring_in_valid          in    1      core_clk   Ring valid from the west neighbour
ring_out_data          out   512    core_clk   Ring data to the east neighbour
ring_out_valid         out   1      core_clk   Ring valid to the east neighbour
s_axil_awaddr          in    8      ctrl_clk   Write address (byte)
s_axil_awvalid         in    1      ctrl_clk   Write address valid
s_axil_awready         out   1      ctrl_clk   Write address ready
s_axil_wdata           in    32     ctrl_clk   Write data
s_axil_wstrb           in    4      ctrl_clk   Write byte strobes
s_axil_wvalid          in    1      ctrl_clk   Write data valid
s_axil_wready          out   1      ctrl_clk   Write data ready
s_axil_bresp           out   2      ctrl_clk   Write response
s_axil_bvalid          out   1      ctrl_clk   Write response valid
s_axil_bready          in    1      ctrl_clk   Write response ready
s_axil_araddr          in    8      ctrl_clk   Read address (byte)
s_axil_arvalid         in    1      ctrl_clk   Read address valid
s_axil_arready         out   1      ctrl_clk   Read address ready
s_axil_rdata           out   32     ctrl_clk   Read data
s_axil_rresp           out   2      ctrl_clk   Read response
s_axil_rvalid          out   1      ctrl_clk   Read data valid
s_axil_rready          in    1      ctrl_clk   Read data ready
irq                    out   1      ctrl_clk   Interrupt, level, active high
====================== ===== ====== ========== ===========================================================

There is no ring reset. The ring stages have no reset at all (section 6.4).

3 Registers
===========

3.1 Register map
----------------

The registers are 32-bit words at byte offsets on the 8-bit AXI4-Lite address.
Every field not listed reads 0. Every RW field and every EVENTS bit resets to
0.

======= ============ ====== ==================================================================
Offset  Name         Access Fields
======= ============ ====== ==================================================================
0x00    ID           RO     0x4D58_0202: "MX" in bits 31:16, version 2 in 15:8, COLS in 7:0
0x04    CONTROL      RW     bit 0 START (write 1 starts a job, reads 0), bit 4 SIX_PASS
0x08    CHUNKS       RW     bits 7:0, K chunks per tile minus one (K = 16 x (CHUNKS + 1))
0x0C    TILES        RW     bits 15:0, tiles per job minus one
0x10    STATUS       RO     bit 0 BUSY, bit 1 CORE_IN_RESET, bit 2 DRAINING
0x14    EVENTS       W1C    bit 0 DONE, bit 1 ABORTED, bit 2 TLAST_ERROR, bit 3 START_REJECTED,
                            bit 4 DRAIN_STALL
0x18    IRQ_ENABLE   RW     bits 4:0, one enable per EVENTS bit
0x1C    TILES_DONE   RO     bits 15:0, tiles drained in the current or last job
======= ============ ====== ==================================================================

3.2 Fields
----------

The status and event bits have the meanings below.

======================= =====================================================================
Field                   Meaning
======================= =====================================================================
CONTROL.SIX_PASS        0 for three-pass mode, 1 for six-pass mode
STATUS.BUSY             A START has been accepted and its job has not ended
STATUS.CORE_IN_RESET    The core domain is in reset
STATUS.DRAINING         A drain packet has started and its last beat is not yet accepted. It
                        rises 5 core_clk cycles before the packet's first beat is valid and
                        reads 0 from the second core_clk cycle after the one in which its
                        last beat is accepted
EVENTS.DONE             The job's last drain beat has been accepted
EVENTS.ABORTED          A core reset came while a job was running or a START was pending
EVENTS.TLAST_ERROR      ``s_axis_tlast`` came early or was missing (section 5)
EVENTS.START_REJECTED   START was written while BUSY or CORE_IN_RESET was set
EVENTS.DRAIN_STALL      ``m_axis_tvalid`` has been high with ``m_axis_tready`` low for 4,096
                        consecutive core_clk cycles
TILES_DONE              Set to 0 when the core takes a job, incremented when a tile's last
                        drain beat is accepted, held after the job, cleared by a core reset
======================= =====================================================================

Events are sticky until written with 1, and ``irq`` is the registered OR of
EVENTS AND IRQ_ENABLE, so it follows a change of either one ctrl_clk cycle
later. When EVENTS.DONE reads 1, STATUS.BUSY of that job already reads 0. The
fields allow up to 65,536 tiles per job and a K of up to 4,096.

EVENTS.DONE is set 3 or 4 core_clk cycles after the edge that accepts the
job's last drain beat, so a read whose handshake starts 4 core_clk cycles
after that edge sees the bit. STATUS.BUSY reads 0 and TILES_DONE its final
count in a read whose handshake starts 2 core_clk cycles after that edge.
EVENTS.TLAST_ERROR is set 3 or 4 core_clk cycles after the edge that accepts
a beat with a misplaced ``tlast`` or beat 383 without it, so a read whose
handshake starts 4 core_clk cycles after that edge sees the bit. After
``core_rst_n`` falls, a read whose handshake starts at the second core_clk
edge sees STATUS.CORE_IN_RESET at 1, one that starts at the third sees
STATUS.BUSY and TILES_DONE at 0, and one that starts at the fourth sees
EVENTS.ABORTED. After ``core_rst_n`` rises, a read whose handshake starts at
the second core_clk edge sees CORE_IN_RESET at 0.

The drain stall count restarts from zero in every cycle in which
``m_axis_tvalid`` is low or a beat is accepted. A stall of 4,095 cycles sets
nothing, and one stall sets EVENTS.DRAIN_STALL once however long it lasts.
The bit is set 2 or 3 core_clk cycles after the end of the 4,096th stall
cycle, so a read whose handshake starts 4 core_clk cycles after it sees the
bit. Clearing the bit during a stall leaves it clear for the rest of that
stall, and a later stall sets it again. The event reaches the control side by
the same handshake as DONE and TLAST_ERROR, and the core keeps one more stall
event while the first waits for its acknowledge.

3.3 Access rules
----------------

The following rules apply to every access.

* A write changes only the bytes whose strobe is set. START needs strobe 0,
  and so does the W1C clear of EVENTS.
* A write of CONTROL with START set takes SIX_PASS from the same write for the
  job it starts.
* An unmapped address, an address with bits 1:0 not zero, or a write to a RO
  register gives SLVERR (2'b10), read data 0 and no effect. Every other access
  gives OKAY.
* The START bit of a write while BUSY or CORE_IN_RESET is set is ignored,
  and its SIX_PASS bit is written as in any write. The write sets
  EVENTS.START_REJECTED and gives OKAY.
* A write of CHUNKS, TILES or SIX_PASS during a job changes the register but
  not the running job, which copied its configuration at START. The new value
  applies from the next START.

3.4 Handshake timing
--------------------

In the cycle after one in which ``s_axil_awvalid`` and ``s_axil_wvalid`` are
both high while ``s_axil_awready`` and ``s_axil_bvalid`` are low,
``s_axil_awready`` and ``s_axil_wready`` are high together for one cycle. That
cycle is the write handshake. ``s_axil_bvalid`` is high from the next cycle
until ``s_axil_bready`` is seen high. An address without its data, or data
without its address, waits.

In the cycle after one in which ``s_axil_arvalid`` is high while
``s_axil_arready`` and ``s_axil_rvalid`` are low, ``s_axil_arready`` is high
for one cycle. The read data is taken in that cycle, and ``s_axil_rvalid`` is
high from the next cycle until ``s_axil_rready`` is seen high.

4 Streams
=========

4.1 Load stream
---------------

Each K chunk of a tile is one packet of exactly 384 beats, with
``s_axis_tlast`` on beat 383. The beats of chunk q carry the values below, with
bits 31:0 holding the first value and bits 63:32 the second.

=========================== ======================================== ========================================
Beat                        tdata[31:0]                              tdata[63:32]
=========================== ======================================== ========================================
j = 0 to 255                A[2 (j mod 16)][16q + j / 16]            A[2 (j mod 16) + 1][16q + j / 16]
256 + 8k + c (c = 0 to 7)   B[16q + k][2c]                           B[16q + k][2c + 1]
=========================== ======================================== ========================================

The chunks of a tile follow in K order, and tiles follow each other without a
gap. ``s_axis_tready`` is high only while a job is running and a buffer half is
free, or while beats are being discarded (section 5). It is low in reset, low
before a START, and low from the moment the job's last chunk has been taken
until the next START, except while beats are discarded (section 5). It can
also be low for a few cycles ahead of operand reads, so a source must not
expect it to stay high. No accepted beat is lost.

4.2 Drain stream
----------------

Each tile is sent as one packet of exactly 256 beats, with ``m_axis_tlast`` on
beat 255. Beat n carries row n / 8, and with j = n mod 8 it carries C[row][2j]
in bits 31:0 and C[row][2j + 1] in bits 63:32. A beat, once valid, holds its
data and tlast until it is accepted. The tiles of a job are sent in load
order. While ``m_axis_tready`` is low the drain stops reading the
accumulators and compute waits for it, so no result is lost.

4.3 Ring
--------

``ring_out_valid`` equals ``ring_in_valid`` of two core_clk cycles earlier. When
``ring_out_valid`` is high, ``ring_out_data`` equals ``ring_in_data`` of two
cycles earlier. The data registers are clock gated by the valid bit of their
stage, so while ``ring_out_valid`` is low ``ring_out_data`` holds the data of
the last valid beat. The ring does not depend on any reset, job or register.

5 Load stream faults
====================

The unit counts beats to find the end of a chunk, and ``s_axis_tlast`` confirms
it. A misplaced ``tlast`` never stalls the unit, and the stream realigns at the
next ``tlast``.

======================================= =======================================================
Case                                    Outcome
======================================= =======================================================
``tlast`` on beat n below 383           The chunk ends at beat n and counts as loaded. Words
                                        not written keep old data. TLAST_ERROR is set. The
                                        results of that tile are undefined.
No ``tlast`` on beat 383                The chunk ends at beat 383 and counts as loaded.
                                        Further beats are accepted and discarded up to and
                                        including the next ``tlast``. TLAST_ERROR is set.
                                        The tile's results are exact.
Core reset during a packet              After the reset ends, beats are accepted and
                                        discarded up to and including the next ``tlast``,
                                        so the rest of the interrupted packet is dropped. No
                                        event is raised. The load source completes the
                                        interrupted packet.
======================================= =======================================================

The unit knows that a core reset came during a packet from a flag that is set
by each accepted beat without ``tlast`` and cleared by each accepted beat with
``tlast``. A reset of either domain alone leaves the flag, and a discard in
progress, as they are. Beats accepted while the ctrl domain alone is in reset
set and clear the flag as usual, and no beat is accepted while the core domain
is in reset. The flag is cleared while both domains are in reset, as at
power-up. The discard runs even when no job is running, so the fragment is
dropped before the next job starts.

6 Resets
========

6.1 Reset inputs
----------------

Each reset input is asynchronous, active low, and synchronized into its own
domain by two flops, so the synchronized reset changes at the second or third
edge of the domain clock after the port changes, and the registers take their
reset values at the next edge. A reset must be held low for at least four
cycles of its domain clock, with that clock running. Both resets are low at
power-up. No port accepts a transfer while the logic behind it is in
reset. A reset ends in the first domain clock cycle in which the synchronized
reset is low.

6.2 Core reset alone
--------------------

While the core domain is in reset:

* a running job is aborted, and EVENTS.ABORTED is set if a job was running or
  an accepted START had not yet been taken by the core
* STATUS.BUSY and STATUS.DRAINING read 0 and STATUS.CORE_IN_RESET reads 1
* ``s_axis_tready`` and ``m_axis_tvalid`` are 0. A drain packet in progress
  ends without ``tlast``, and its receiver discards it on EVENTS.ABORTED
* START is rejected with EVENTS.START_REJECTED
* TILES_DONE reads 0
* the drain stall count restarts from zero
* the accumulator contents are kept and are not visible at any port
* the registers, the AXI4-Lite port and the ring work as usual

A core event (DONE, TLAST_ERROR or DRAIN_STALL) that the control side has not
taken when the core reset comes is lost. With the ctrl domain running an event
is taken within two core_clk cycles, so this happens mainly while the ctrl
domain is in reset too.

The core raises DONE at the core_clk edge at which it stops being busy, so
the control side sees either the event or a busy core. With the ctrl domain
running, the event is taken at the next ctrl_clk edge (section 3.2 gives the
cycles), and every accepted START ends in EVENTS.DONE or EVENTS.ABORTED, in
whatever cycle the core reset comes. A core reset that takes effect within a
core_clk cycle of the job's end can set both. A core reset that meets a ctrl
reset may leave EVENTS.ABORTED clear. STATUS.BUSY then reads 0.

6.3 Control reset alone
-----------------------

While the ctrl domain is in reset, every AXI4-Lite ready and valid output is 0
and ``irq`` is 0. The registers return to their reset values. STATUS and
TILES_DONE show the core's state and are not changed by the ctrl reset. A
START accepted before the reset acts runs its job. A running job continues
with the configuration it copied at START, and the load, drain and ring ports
work as usual. The core holds its DONE, TLAST_ERROR and DRAIN_STALL events
until the control side acknowledges them, so a job that ends during the ctrl
reset sets EVENTS.DONE after the reset ends, and a drain stall that reaches
4,096 cycles during it sets EVENTS.DRAIN_STALL. IRQ_ENABLE is then 0, so
``irq`` stays low until software enables it. STATUS.BUSY after the reset
shows whether the job is still running.

6.4 Ring
--------

The ring has no reset port, and its stages have no reset. A reset released
while beats are in flight would drop them, and the ring's two-cycle latency
is fixed for every tile on the ring. Two cycles with ``ring_in_valid`` low
after power-up clear the valid bits. Neither core nor ctrl reset affects the
ring.

6.5 First cycle after a reset
-----------------------------

The outcome of a transfer offered in the first cycle after each reset ends is
listed below.

============== ========================= =========================================================
Reset          Transfer                  Outcome
============== ========================= =========================================================
Core           Load beat                 Not accepted in that cycle, because ``s_axis_tready`` is
                                         still 0. The source holds it. It is taken later if it
                                         belongs to a fragment to be dropped, and otherwise waits
                                         for the next job
Core           Drain                     Nothing is sent, ``m_axis_tvalid`` stays 0
Core           START (AXI4-Lite)         Accepted once STATUS.CORE_IN_RESET reads 0. A START
                                         whose write handshake comes while the control side
                                         still sees the reset is rejected with START_REJECTED
Ctrl           AXI4-Lite write or read   Handled as usual, with ready one cycle later, on the
                                         reset values of the registers. The EVENTS bit of a
                                         core event held through the reset may already read 1
Ctrl           Load beat or drain        Unaffected by the ctrl reset
============== ========================= =========================================================

7 Requests that meet
====================

Where two requests meet on one address or resource, the outcome is as listed
below.

============================================ ===================================================
Requests                                     Outcome
============================================ ===================================================
AXI4-Lite read and write in the same cycle   The channels are independent and the order is
                                             free. A read of the register being written returns
                                             either the old or the new value
EVENTS bit set by an event and cleared by a  The event wins, and the bit reads 1
W1C write in the same cycle
Register write during a job                  Section 3.3. The job is unaffected
START while BUSY                             Ignored, START_REJECTED set, OKAY
START while CORE_IN_RESET                    Ignored, START_REJECTED set, OKAY
Load write and compute read on one operand   The read goes first. The write waits in a holding
macro                                        buffer, or ``s_axis_tready`` is lowered ahead of
                                             the read burst. No accepted beat is lost, and
                                             compute never reads the half being loaded
Drain and compute on the accumulators        Compute stops after a tile's last pass until its
                                             last write has landed, and stays stopped until
                                             the drain has read the last word. No write of the
                                             next tile reaches an entry before it is read
Drain and the previous drain                 A drain starts only after the previous packet's
                                             last beat has been accepted
Load of the next tile and the drain          Independent. Loading continues while a half is
                                             free
============================================ ===================================================

8 Test mode
===========

With ``test_mode`` at 0 the scan ports have no effect and ``scan_out`` is 0.
``scan_en`` is then ignored. It may change in any cycle, with ``test_clk``
running or stopped, and no other port depends on it. With ``test_mode`` at 1
every flop runs on ``test_clk``. While ``scan_en`` is 1 (shift) the functional
ports carry no defined values and the ten macros get no clock. Their clock
pins (``clk`` of the operand macros, ``rclk`` and ``wclk`` of the accumulator
macros) do not rise at any rising edge of ``test_clk`` at which ``scan_en`` is
1, or at the tap edges that follow it, since each group takes ``scan_en`` on a
falling edge of its tap. The macros are neither read nor written in shift and
keep their contents. In functional operation a macro clock pin rises only in a
cycle with an access, with ``ce_in``, ``ren_in`` or ``wen_in`` high. While ``scan_en``
is 0 (capture) every group runs on the undelayed ``test_clk`` with its
functional inputs and clock-gate enables, so the ring stages pass ``ring_in`` to
``ring_out`` in two ``test_clk`` cycles and hold their data while the valid bit
is low. The other functional outputs carry no defined values in test mode. A
functional job must start from both resets after test mode ends.

9 Releases
==========

Release 1.1 adds the drain stall event and changes nothing else. The
differences from release 1.0 are listed below.

================ ============================== ==============================================
Item             Release 1.0                    Release 1.1
================ ============================== ==============================================
ID               0x4D58_0102, version 1         0x4D58_0202, version 2
EVENTS bit 4     Reads 0, a write has no        DRAIN_STALL, W1C (section 3.2)
                 effect
IRQ_ENABLE       Bits 3:0, bit 4 reads 0        Bits 4:0, bit 4 enables DRAIN_STALL
Core reset       No stall count                 Restarts the drain stall count and drops a
                                                stall event not yet taken
================ ============================== ==============================================

Release 1.2 is a new layout of the release 1.1 RTL. Its ports, registers, ID
and behaviour are those of release 1.1, and everything in this document
holds for it unchanged.

Release 1.3, the 900 MHz grade, and release 1.4, a layout of the release 1.1
netlist with spare cells, have the ports, registers, ID and behaviour of
release 1.1 too.

Release 1.4.1 is a metal revision of release 1.4. It adds a global interrupt
mask and changes nothing else. The differences from release 1.1 are listed
below.

================ ============================== ==============================================
Item             Release 1.1                    Release 1.4.1
================ ============================== ==============================================
ID               0x4D58_0202, version 2         0x4D58_0302, version 3
IRQ_ENABLE       Bits 4:0, bits 31:5 read 0     Bits 4:0 as in release 1.1, and bit 31
                                                MASK_ALL, RW, reset 0
``irq``          Registered OR of EVENTS AND    Registered value of the OR of EVENTS AND
                 IRQ_ENABLE bits 4:0            IRQ_ENABLE bits 4:0, AND NOT MASK_ALL
================ ============================== ==============================================

MASK_ALL follows the access rules of section 3.3: a write changes it only
when its byte strobe 3 is set, and a write without strobe 3 keeps it, whatever
the other strobes change. It reads back in bit 31 of IRQ_ENABLE, and every
other bit from 30 to 5 still reads 0.

MASK_ALL holds ``irq`` low and leaves EVENTS and the enable bits 4:0 as they
are. Like a change of EVENTS or of the enable bits, a change of MASK_ALL
reaches ``irq`` one ctrl_clk cycle after the register. With an enabled event
pending, ``irq`` is 1. A write that sets MASK_ALL has its write handshake in
cycle H (section 3.4); MASK_ALL reads 1 from cycle H + 1, ``irq`` is still 1
in cycle H + 1, and ``irq`` is 0 from cycle H + 2. A write that clears
MASK_ALL with an enabled event still pending has the same timing: ``irq`` is
0 in cycle H + 1 and 1 again from cycle H + 2.

A control reset clears MASK_ALL with the other RW fields (section 6.3). A core
reset alone leaves it as it is. In the first cycle after either reset ends, an
access of IRQ_ENABLE is handled as section 6.5 lists.

Release 1.5 has the function of release 1.4.1. Release 1.5.1 is a metal
revision of release 1.5 that repairs two reset cases and changes nothing
else. Releases 1.0 to 1.5 differ from it as listed below. The ID is that of
release 1.4.1, so software cannot tell release 1.5.1 from releases 1.4.1
and 1.5 by reading it.

================ ============================== ==============================================
Item             Releases 1.0 to 1.5            Release 1.5.1
================ ============================== ==============================================
Load packet      Cleared while the ctrl domain  Cleared only while both domains are in reset.
flag             is in reset, which ends a      A ctrl reset alone leaves the flag and a
                 discard in progress (section   discard as they are (section 5)
                 5)
Job end at a     A core reset that takes        DONE is raised at the edge at which the core
core reset       effect in the cycle after the  stops being busy, so every accepted START ends
                 core stops being busy can      in DONE or ABORTED with the ctrl domain
                 leave both DONE and ABORTED    running (section 6.2)
                 clear
DONE             Raised one core_clk cycle      As given in section 3.2
                 later than in release 1.5.1
================ ============================== ==============================================

