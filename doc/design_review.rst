=========================
Ajman-MXU design review
=========================

1 Scope
=======

The architecture of Ajman-MXU was reviewed before design work began, against
the requirements only. Every finding comes with a concrete case that fails.
Each has been fixed in the architecture, and the fix stands in the Ajman-MXU
specification and the Ajman-MXU interface. The changes made in the first round
were reviewed again in a second round, and the outline and power sections
were reviewed a third time after the first signed-off layout. The clock
schedule of release 1.2 had a review of its own (section 6). No finding is
open.

The entries under "Covered by" name testbench runs (workload, three_pass,
special, alternate, backpressure, equal_operands, reset_core, reset_ctrl,
registers, ring, shift and configuration), reference model tests in
``model/test_mxu_model.py`` by their names, the project's own checks by their
make targets (``check-floorplan``, ``measure-delay-line``, ``scan-shift-sim``,
``reset-x-check`` and ``ir-floorplan``), and checks of the sign-off command.

2 First round
=============

The findings of the first round are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A = 0x00400000 (2^-127) times B = 2^100 gives +0 instead of 2^-27,
       because subnormal inputs are flushed. Inf times 2^-127 gives NaN in
       the (h,h) pass instead of Inf.
     - high
     - Subnormals are split exactly with fixed term scales, so x = h + m
       2^-8 + l 2^-16 for every finite x. Values below 2^-133 are handled
       by S5.
     - special, model tests ``test_exact_every_subnormal_exponent``,
       ``test_subnormal_times_large`` and ``test_inf_times_tiny``
   * - R2
     - A = 0x7F800001 times 1.0 gives 0x7F800000, because truncation turns a
       NaN whose payload lies in bits 15:0 into Inf. NaN times zero is
       dropped as a zero product.
     - high
     - Every NaN input gives h = 0x7FC0. Inf and NaN terms take part only in
       the (h,h) pass, where NaN is decided before a zero product.
     - special, model tests ``test_nan_payload_in_low_bits``,
       ``test_nan_with_low_payload`` and ``test_nan_in_hh_pass``
   * - R3
     - A three-pass tile with K = 16 followed by a six-pass tile. The second
       tile's first chunk is loaded during the first tile without its low
       terms, so its (l,h) and (h,l) passes read stale words.
     - high
     - All three terms are written on every load, in both modes.
     - alternate
   * - R4
     - With one holding register between the stream handshake and the macro
       write, a B beat accepted as the register fills is lost during the
       eight-cycle B read burst.
     - medium
     - The holding buffer is one word deeper than the handshake-to-write
       latency, or ``s_axis_tready`` is lowered that many cycles ahead of
       each B read burst.
     - three_pass with ``s_axis_tvalid`` held high and every result
       checked, backpressure
   * - R5
     - K = 16, three-pass, A = 1 + 2^-8, B = 1. If the whole first pass
       writes without reading, only the last product survives and C is
       16.0039 instead of 16.0625.
     - medium
     - Only the first update of each entry in a tile, within the first 64
       compute cycles, uses +0 in place of the read data.
     - equal_operands (K = 16 and K = 32), model test
       ``test_equal_operands``
   * - R6
     - With taps at about 0, 290, 580 and 870 ps at SS, a 60 ps functional
       path from g0 into g3 misses hold by about 0.8 ns in shift. The scan
       flop's D check and the macro input checks are unconditional, and the
       lockup latches cover only chain links.
     - high
     - Only scan paths are timed in shift. D checks are cut while SE selects
       SI, clock-gate enables are forced inactive, and macro clocks stop.
     - sign-off setup and hold in ``shift`` at SS and FF, shift,
       ``scan-shift-sim`` at SS, TT and FF with the measured tap delays
   * - R7
     - Chain heads and tails sit on taps up to 870 ps apart at SS, against a
       port register skew limit of 200 ps. A ``scan_in`` into a head on a
       late tap misses hold. A ``scan_en`` held by case analysis can switch
       a tap mux while its clock is high.
     - medium
     - A lockup latch on tap 0 sits behind ``scan_in`` for every chain that
       starts outside g0. ``scan_en`` is retimed per group on the falling
       edge of its tap and timed in ``capture``. The scan port registers are
       listed as clocked apart, with the stagger as the reason.
     - shift, ``scan-shift-sim`` (with a bad input that bypasses a head
       latch), ``check-floorplan`` (lockup latches), sign-off timing in
       ``shift`` and ``capture``
   * - R8
     - About 50 mW over 18,500 um2 is 2.7 W/mm2. Scaled from an ASAP7 grid at
       1.6 W/mm2, one feed point per bump gives about 4.6% against the
       2.4% limit. Four accumulators side by side put 10 mW into 45 by 28 um.
     - high
     - Each bump feeds the M9 straps under its pad, the accumulator pairs
       are 30 um apart, and the straps are sized from an IR run on the first
       floorplan, which must show at most 2.0%.
     - ``ir-floorplan``, sign-off IR in both workloads with activity from
       workload and shift
   * - R9
     - The operand macros take about 93 um of the 101 um west half, which
       leaves under 8 um for the west ring column. Rows under 14 um beside a
       macro get no tap cells and fail the tap distance rule.
     - medium
     - Both ring columns are at least 14 um wide.
     - early sign-off on the placed design, ``check-floorplan`` (taps)
   * - R10
     - A six-pass run of one K = 16 tile takes 403 load, 6,144 compute and
       256 drain cycles and averages about 0.93 of the peak power. A drop of
       2.4% at that average is about 3.2% at 1.25 times the peak.
     - medium
     - The power window is the steady compute window of the six-pass
       workload, and the shift phase of the shift run.
     - workload (prints the window bounds), power window in the sign-off
       configuration

3 Second round
==============

The cases of the second round, which reviewed the fixes above, are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - In functional mode ``test_clk`` may be stopped, and the scan enable
       retiming flop has neither a running clock nor a reset. Its output can
       stay at 1 or unknown and hold every group in shift.
     - high
     - The retimed scan enable is ANDed with ``test_mode`` after the
       retiming flop, so every group's scan enable is 0 in functional mode.
     - ``reset-x-check`` (a four-state run from an unknown start with
       ``test_clk``, ``test_mode`` and ``scan_en`` held low), every
       testbench run but shift (``test_clk`` held low throughout), shift
       (a job after test mode with ``test_clk`` stopped low)
   * - S2
     - After a core reset in mid-packet, or after a short packet, the beat
       count stays out of step with the source for good, because chunks are
       found by counting alone.
     - high
     - ``s_axis_tlast`` delimits chunks. Surplus beats after beat 383 are
       discarded up to the next ``tlast``. A mid-packet flag that a core
       reset does not clear drops the fragment after a core reset.
     - reset_core (fragment after the reset), registers (early and missing
       ``tlast``)
   * - S3
     - Ring beats that are in flight when the ring reset is released are
       lost, since the ring reset clears the valid bits of both stages.
     - high
     - The ring reset port is removed, and the ring valid bits have no
       reset. Two cycles with ``ring_in_valid`` low clear them after
       power-up.
     - ring, reset_core and reset_ctrl with ring traffic
   * - S4
     - Logic clock gates with their test enable tied high in test mode clock
       their registers in every capture cycle, so a stuck clock-gate enable
       cannot be detected.
     - medium
     - Logic clock gates take the group's retimed scan enable as test
       enable, so capture uses the functional enable. Macro clock gates keep
       a test enable of 0 and stay closed in shift.
     - shift, whose capture edges check that the ring data registers hold
       while ``ring_out_valid`` is low, so their clock gates follow the
       functional enable in capture
   * - S5
     - A = 2^-149 times B = 2^127 x (1 + 255 x 2^-23) in six-pass mode. The
       split with the smallest subnormal as h and an opposite-signed
       remainder in m and l gives about 2^-20.4, several times the true
       product of about 2^-22.
     - high
     - Plain truncation split. Where h would be zero, it is the marker
       0x7F81 or 0xFF81. Inf times a marker is Inf, and every other product
       with a marker is zero. The case now gives exactly 2^-22.
     - model test ``test_tiny_times_large_six_pass``, special

4 Revision after the first layout
=================================

The first signed-off layout came out at 41.3% starting utilization, with a
bump pattern that had twice the bumps per rail of the chip's array. The
outline and the power grid were revised, and the revision was reviewed
against the budgets. Its cases are listed below. Runs are those of the run
table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - Each rail on its own 50 um grid, with the two grids 25 um apart in
       both axes, puts VDD and VSS bumps 35 um apart. That is a 35 um
       array with twice the bumps per rail that the chip has, so the first
       layout's drop of 1.40% rests on bumps that do not exist.
     - high
     - A 50 um array with VDD and VSS in a checkerboard, the die centre
       midway between four bumps, four bumps per rail. The positions are a
       requirement on the chip, and the array moved by 25 um is recorded
       as a sensitivity only.
     - ``ir-floorplan``, ``ir-floorplan-shifted``, sign-off IR in both
       workloads (run 12)
   * - R12
     - At the measured 3,511 um2 of cells the 52% outline is about 179 um
       wide, but 30 um between the accumulator pairs made the north band
       201 um, so the outline kept 2.2:1 by falling to 41.3%. A gap of
       8.25 um already gives a 303-row core and a 15,254 um2 die.
     - high
     - The gap is exactly 8.0 um, and the outline is fixed at 302 rows:
       core 179.226 by 81.540 um, die 181.386 by 83.700 um (15,182 um2,
       52.06%).
     - ``check-floorplan`` (outline, utilization, pair gap), sign-off goal
       on the die area (run 12)
   * - R13
     - 55.2 mW over four bumps per rail, with the worst cell 68 um from
       its bump against 52 um, gives at least 2.8% by the plan's own
       scaling. The sign-off adds the configured macro power to each
       macro's own Liberty power, so the first layout counted 36.3 mW of
       macros against an estimate of 17.2 mW.
     - high
     - Each macro is modelled at the larger of the estimate and its
       Liberty power on the six-pass workload. The floorplan drop must be
       at most 2.0% before routing.
     - ``ir-floorplan`` (1.30%), sign-off power and IR in both workloads
       (run 12), power model in the sign-off configuration
   * - R14
     - About 58% of the free area is filled below the packed band,
       against 40% before, and the region under the accumulators, where
       most test-mode hold buffers sat, halves.
     - medium
     - The outline was judged by a routed trial with the test-mode hold
       repair before anything else was tuned, and the hold buffers were
       classified and reduced at their cause.
     - routed trial (run 6), hold buffer classes and fixes (runs 7 to 11)

5 Review of release 1.0
=======================

The review of release 1.0 found the cases below. They were settled in the
testbench, the check cases and the documents, and the release 1.0 design is
unchanged.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R15
     - The specification gave 24,354 synthesized cells and the README and
       the recorded figures 24,344, without saying what either counts.
     - low
     - Both count the synthesized netlist of run 1: 24,354 instances, of
       which 24,344 are standard cells (the sign-off figure
       ``synth_cells``) and ten are the macros. The documents give the
       standard cell count and name the instance count once.
     - specification, sections 8.1 and 11
   * - R16
     - Mutants 105 of the default draw and 21 of the second leave a macro
       clock running in shift, which the specification says is stopped,
       and no test looked at the macro clock pins.
     - medium
     - The macro models count every clock edge without an access and every
       edge while the testbench shifts, and the run fails on one. The
       check runs on the RTL and on both netlists. Both mutants are caught.
     - every testbench run, RTL and gate level
   * - R17
     - Mutant 11 of the second draw stops the group 3 shift clock, which
       only the chains show, and the chains exist only in the layout.
     - medium
     - The sign-off mutant run simulates the RTL and cannot see it. A check
       case cuts tap 3 at the group 3 test mux in a copy of the layout
       netlist, and the scan shift simulation fails on it.
     - ``case-scan_shift_tap3_cut`` in ``check-cases``
   * - R18
     - Mutants 6 and both 17s survive with no port effect.
     - low
     - No RTL test can show them. The reasons are listed with the known
       weaknesses in the README.
     - none, listed

6 Review of the release 1.2 clock schedule
==========================================

The clock schedule of release 1.2 (specification, section 13) was reviewed
independently of its design before its sign-off, against the requirements,
the architecture, the specification and the schedule with its measured
figures. It covered the port registers' clock against the mean
arrival reference and the clocks check's window, the capture and shift
stagger with its lockup latches, and the macro clock lead against the macro
read paths. The cases below were found. The sign-off of runs 18 and 19, on
the layout that answers them, covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R19
     - The sign-off help gives the ASAP7 window of the port registers as
       "5% or 30", and with 30 ps the ring input stage, 44 to 53 ps ahead
       of the mean at SS in the trials, would fail.
     - high, if so
     - None needed: the clocks check states its limit as 62.5 ps for
       core_clk and 200 ps for test_clk. The release 1.2 ring registers
       stand at most 39.5 ps ahead at SS and 20.0 ps at FF, and the own
       clock tree check holds their lead at 57.5 ps.
     - sign-off ``clocks``; ``recovery-clock-trees``
   * - R20
     - The ring stage's clock gates stand two cells ahead of their flops.
       If the clocks check counted them as port registers, they would be
       over 62.5 ps ahead at SS.
     - medium, if so
     - None needed: the check counts the 1,273 registers on core_clk port
       paths, clock gates not among them, and none is over.
     - sign-off ``clocks``
   * - R21
     - The port buffer sizing checked setup only at the corner of its own
       session, and the sessions at FF sized 558 buffers that the SS
       sessions never checked again.
     - low
     - Every session first returns to BUFx2 each sized buffer whose path
       has under 20 ps of setup slack at its corner, and the func SS
       session runs last. None was returned in release 1.2.
     - sign-off ``slack``; port sizing log
   * - R22
     - A hold buffer of the kit has a weaker drive than the BUFx2 that it
       replaces, and no slew or capacitance check follows the swap.
     - low
     - The swapped buffers drive one register each nearby. Their slew
       and capacitance are judged by the sign-off electrical check.
     - sign-off ``electrical``
   * - R23
     - The 512 ring registers pull the mean 5 ps earlier at SS, so every
       other core_clk port register stands that much later against its
       reference, and the ring output budget drops from 587 to 582 ps.
     - low
     - None needed: port setup and hold are met in every mode and corner.
     - sign-off ``slack`` and ``clocks``
   * - R24
     - Chain links out of the ring stage into later group 0 flops lose
       about 58 ps of hold at SS in shift and capture.
     - low
     - The routed repair of shift and capture pads them. Shift hold is
       +7.2 ps at FF.
     - sign-off ``slack``
   * - R25
     - Capture setup from ``scan_en`` into the group 0 retiming flop loses
       about 25 ps at SS as the test mean moves later.
     - low
     - None needed: capture setup at SS is +27.8 ps (release 1.1: +36.3).
     - sign-off ``slack``
   * - R26
     - Macro write and address inputs at FF now need 36 ps of
       clock-to-output and path, where 53 ps were needed before, and
       their setup at SS loses the lead.
     - low
     - None needed: the macros' setup is 50 ps against over 1 ns of
       period, and their hold is met in every mode and corner.
     - sign-off ``slack``

7 Review of the 900 MHz grade
=============================

The 900 MHz grade (specification, section 14) was reviewed twice. Its
section of the specification was reviewed before any work on it (G1 to
G3), and its timing plan (run 20) was reviewed independently of its
design before its recorded sign-off run (R27 to R33), against the
requirements, the architecture, the grade's constraints, limits and
sign-off configuration, its clock schedule hook and the routed database of
the first grade layout. It covered the port budgets at the new period, the
ring span, the macro paths, the divided clock, the port registers' window
of 55.6 ps, power and static drop at the higher clock, and hold at FF with
faster cells. The cases below were found, and each is covered as listed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The ring budgets are the neighbour's own budget plus about 88 ps of
       wire, so neighbours of the same grade would give about 139 ps more
       on the ring and the streams than the port delays that the grade
       keeps in picoseconds.
     - minor
     - The delays stay as locked, which is stricter, since every port has
       a register at its edge and the grade can sit beside blocks that
       were not budgeted again. The ring input keeps about 357 ps after
       its clock lead.
     - sign-off ``sdc``, ``slack`` and ``clocks`` of ``mxu-900``
   * - G2
     - The clocks check allows 5% of 1.111 ns (55.6 ps), while the release
       1.2 schedule aims the ring stage up to 50 ps ahead at SS and its
       own check allows 57.5 ps.
     - minor
     - The schedule's aim and the own check's limit are derived from the
       period: aim 22.2 ps at FF, limit 50.6 ps.
     - sign-off ``clocks``; ``grade-clock-trees``, seen to fail on a ring
       register clocked 79.1 ps ahead of the mean
   * - G3
     - Each element stage was sized for about 1.05 ns of logic and has
       about 0.91 ns, so the shortfall is every element stage.
     - minor
     - The plan is made from the grade's own synthesis and a list of every
       endpoint under 139 ps of 800 MHz slack, by unit and stage.
     - ``grade-plan`` (run 20); own SLVT share check
   * - R27
     - The grade took the release 1.1 design description, whose core_clk
       is 1.25 ns. Every bench run, the power workload among them, takes
       its period from it, so the power and drop would be those of
       800 MHz, and the power check fails its period item.
     - major
     - The grade has its own design description with 1.111 and 2.222 ns.
     - sign-off ``power`` and ``ir`` of ``mxu-900``
   * - R28
     - With the routed hold margin of 5 ps, the last routing of the first
       grade layout left ``ring_in_data[277]`` at +3.9 ps in capture at
       FF, under the 4 ps goal.
     - major
     - The grade's routed hold margin is 6 ps.
     - sign-off ``slack`` and the hold goal of ``mxu-900``;
       ``grade-hold-cells``
   * - R29
     - The schedule stopped on the ring registers' mean, while the clocks
       check and the own check judge each register. A mean at its 44.4 ps
       limit would put the earliest register at about 55 to 59 ps after
       routing.
     - minor
     - The schedule stops on the earliest ring register at SS, at the own
       check's limit less 8 ps (42.6 ps).
     - sign-off ``clocks``; ``grade-clock-trees``
   * - R30
     - The ring input budget of the plan counts the stage's registers but
       not its eight clock gates, whose enable path from ``ring_in_valid``
       has about 207 ps at SS, and lost 56 ps when its port buffer was
       sized for hold.
     - minor
     - None needed on the layout. The plan gives the gates' budget beside
       the registers'.
     - sign-off ``slack`` and the setup goal of ``mxu-900``
   * - R31
     - The port buffer sizing keeps a hold buffer while setup keeps 20 ps,
       so a port path could end between 20 and 25 ps and miss the setup
       goal while passing the slack check.
     - minor
     - None made: the sizing script is shared with release 1.2 and stays
       as it is. The port paths of the grade stand well above the goal.
     - the setup goal of ``mxu-900``; port sizing log
   * - R32
     - The macro path figures rest on the macros' typical-only Liberty
       views, and the derate of the constraints covers their cell delays
       but not their 50 ps setup and hold checks.
     - minor
     - The records mark the macro figures as estimates. A 10% derate on
       the checks would take about 5 ps, inside the margins.
     - sign-off ``slack`` and ``sdc``
   * - R33
     - ``make signoff`` runs the grade's shift configuration for power and
       drop only, which does not judge its power goal.
     - minor
     - The shift goal is judged by a whole run of the shift configuration,
       recorded beside the release run.
     - whole run of ``mxu-900-shift``

8 Review of the spare cells and the first metal revision
========================================================

The spare cells of release 1.4 and the metal revision of release 1.4.1
(specification, sections 15 and 16) were reviewed before any work on them,
against the requirements, the plan and the released layout scripts. The
review worked the ring columns' reach, hold on an input that a revision
reads for the first time, the cycle in which the interrupt mask acts, and
the fill under a metal-only route. The cases below were found, and each is
covered as listed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The west ring column runs the full core height, and the operand
       macros with their halo block every place east of it above about
       37.5 um, so a stage 1 register at the top of the column is 42 to
       44 um from any place outside it. A rule that every cell lies within
       20 um of an island, with islands barred from the columns, fails for
       about 150 stage 1 and 60 stage 2 registers.
     - serious
     - The 20 um rule covers the cells outside the ring columns, and each
       ring column holds three islands of its own, spread over its height
       as members of its region, with their flops on the clock of that
       ring stage's group.
     - the own spare cell check on the placed and routed release 1.4
       layouts (``check-spares``), seen to fail on an island moved out of
       its column (``spares_coverage_column``)
   * - E2
     - Release 1.4.1 reads ``s_axil_wdata[31]`` and ``s_axil_wstrb[3]``
       for the first time. In release 1.2 about a hundred input port
       buffers off the ring took the kit's hold buffers to meet hold at
       FF, islands without a hold buffer could not mend a hold miss on the
       new path, and a metal revision can neither add nor resize a cell.
     - serious
     - The unread inputs that a revision may read get a port buffer of the
       master that their bus's read bits have after hold sizing, and the
       islands around the control unit and the stream interfaces each hold
       one hold buffer of the kit, as a stated exception to the drive rule.
     - hold at FF in every mode in the sign-off of release 1.4.1; the
       spare cell list of release 1.4, which names each spare port buffer;
       the ``ports`` item of the spare cell check
   * - E3
     - With an enabled event pending, a write that sets MASK_ALL has its
       handshake in cycle H and MASK_ALL reads 1 from H + 1, but the
       ``irq`` register was loaded from the old value, so ``irq`` is still
       1 in H + 1. A test written from "while it is 1, irq is low" fails
       there.
     - minor
     - ``irq`` is low from the second ``ctrl_clk`` cycle after the write
       handshake that sets MASK_ALL, and high again in the second cycle
       after the one that clears it with an enabled event pending
       (interface document, section 9).
     - the release 1.4.1 tests of setting and clearing MASK_ALL with an
       event pending, which check ``irq`` cycle by cycle; the interrupt
       model's tests
   * - E4
     - The release 1.1 ECO scripts take the fill out, place, route and fill
       again. The ``base_layers`` keep of the frozen check compares every
       cell and its place, fill included, so reusing them fails even where
       no logic cell moves.
     - minor
     - The metal revision has a route stage of its own that reconnects the
       spares and routes the touched nets with the fill left in place.
     - the ``[frozen]`` check with ``base_layers`` in the sign-off of
       release 1.4.1; the mask list of ``irq-masks``

9 Review of the clock root rework
=================================

The clock root of release 1.5 (specification, section 17) was reviewed
before any work on it, against the requirements, the plan, the released RTL
of the clock root, the mode constraints, the run 16 and run 19 records and
the kit's Liberty. The cases below were found, and each is covered as
listed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - Scan insertion and stitching take each group's scan enable from pin
       ``A2`` of the test mux's AO22, and the spare island script does the
       same. The NAND2 cells have pins A, B and Y, so the look-up finds
       nothing and the flow stops at the floorplan. The root placement,
       the held-cell lists of the floorplan and of synthesis, the tree,
       clock report, hand-off and spare check scripts name the AO22 too,
       so the new cells could be resized or mapped back to an AO22.
     - serious
     - Release 1.5 has its own copies of these scripts, which find a mux's
       select and output through the ``select`` and ``clk_out`` nets of
       its module (``flow/clockroot_mux.tcl``) and hold every cell inside
       it. The earlier scripts stay as they are.
     - the release 1.5 layout through placement in continuous integration
       (floorplan, scan and spare checks); the root arcs check on the
       synthesized and the routed netlist, which fails on the release
       1.4.1 netlist with its AO22 cells
   * - K2
     - Group 3 going from shift to capture: the select switches after tap
       3 falls, and tap 0 next rises at 4,000 ps, so the low phase is
       2,000 ps less the tap delay, about 1,130 ps at SS. A limit of 40%
       of the period on every pulse fails every layout, while the planted
       fault cuts a high pulse to the same length.
     - serious
     - Two limits. A high pulse of a group clock lasts at least 45% of the
       ``test_clk`` period. A low pulse lasts at least half the period less
       that group's tap delay at the corner and a margin of 100 ps.
       ``test_mode`` changes only while every clock is stopped low.
     - the mode change simulation of the routed release 1.5 netlist at TT,
       SS and FF (``clockroot-mode-change``), seen to fail at each corner
       on a retiming flop moved to the rising edge of its tap
   * - K3
     - In capture the select of ``u_test_mux_0`` is timed, and tap 0
       reaches its output NAND through both branches. The timer takes the
       faster branch early and the slower late, with no common path credit
       past the branch point.
     - minor
     - Capture stops ``test_clk`` at the ``clk1`` input of all four test
       muxes, group 0 included.
     - the own report of the early and late delay through each root mux
       in every mode at SS, TT and FF (``clockroot-root-delays``), in which
       ``u_test_mux_0`` is no wider than muxes 1 to 3 in capture; the check
       itself fails on the kit's capacitance ranges (README, section 5)
   * - K4
     - With the ``clk1`` branch stopped in capture, its NAND output is a
       data input of the output NAND, and the timer infers a clock gating
       check there that asks the select to hold still while tap 0 is low,
       the window in which it switches. The stopped tap is low then, so
       the hardware is safe.
     - minor
     - That check is disabled by name, with its reason, at the output NAND
       of all four test muxes, since group 0's ``clk1`` branch is stopped
       too (K3). The gating checks on the first-stage select pins stay.
     - the sign-off ``exceptions`` and ``slack`` checks of release 1.5 in
       capture, which time those gating checks; the mode change simulation
   * - K5
     - The first area target left 0.3 um2 for the change, while the nine
       muxes add 1.05 to 1.57 um2.
     - minor
     - The target is at most 4,459 um2.
     - the ``goals`` check of release 1.5
