.. =============================================================================
.. README.rst
.. Table of layout and sign-off runs
.. =============================================================================

==============
Ajman-MXU runs
==============

1 Runs
======

Every run that decided something is listed below, with a record of its own.
Runs 1 to 5 used the first outline (die 203.4 by 93.7 um, 41.3% starting
utilization), and runs 6 on the outline fixed at RTL freeze (die 181.386 by
83.700 um, 52.06%) with the chip's 50 um checkerboard of bumps. Runs 13 to 15
are release 1.1, the drain stall ECO on the routed database of release 1.0,
runs 16 to 19 release 1.2, a new layout of the release 1.1 netlist, and
runs 20 to 22 release 1.3, the 900 MHz grade, run 23 release 1.4, the
spare cells, and runs 24 and 25 release 1.4.1, its metal revision, with
both releases signed off alone from a clean checkout in run 25. Run 26
rebuilt and signed off all six configurations in one clean ``make
signoff``. Runs 27 to 29 are release 1.5, the clock root of NAND2 cells:
its plan trial and first layout, the closure attempts, and its sign-off
alone from a clean checkout; run 31 is a fourth closure attempt, whose
repair reads the sign-off extractor's parasitics, and run 32 rebuilt and
signed off all seven configurations in one clean ``make signoff``. Run 33
is release 1.5.1, the reset repair as a metal revision of release 1.5.
Setup slack of the grade is at its period of 1.111 ns.
Setup slack is at SS with 5% OCV and the functional uncertainty, hold is the
worst of the SS and FF corners. "Flow" figures come from the layout flow's
own timer with both corners loaded, "sign-off" figures from the sign-off
command on the extracted layout. Cell area counts standard cells only.

.. list-table::
   :header-rows: 1
   :widths: 6 22 14 10 8 10 8 8 10 12

   * - Run
     - Layout
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 1
     - 203 x 75 um die, 2.76:1 at 52%
     - detailed placement
     - +97 (flow, ideal clocks)
     - 0
     - -3.3 (FF, before repair)
     - n/a
     - n/a
     - 3,511 (synthesis)
     - `r01_trial_placement.rst`
   * - 2
     - 203 x 94 um die, 2.2:1
     - final, first sign-off timing
     - +59 (flow); func met in sign-off
     - 0
     - -139 (sign-off, shift output)
     - 0
     - 0
     - 4,790
     - `r02_first_route.rst`
   * - 3
     - as run 2, test-mode hold ECO
     - final, sign-off timing and layout
     - +26 (flow); -13.7 capture (sign-off)
     - 0
     - +14 (flow), met in sign-off
     - 0
     - 0
     - 4,922
     - `r03_test_mode_repair.rst`
   * - 4
     - as run 3, grid via stacks limited, M8/M9 at 6 um, macro gates ICGx8DC
     - whole sign-off
     - +71.6 (sign-off, func SS)
     - 0
     - +9.9 (sign-off, capture FF)
     - 0
     - 0
     - 5,005
     - `r04_first_signoff.rst`
   * - 5
     - as run 4, scan stitch connects its supplies, rebuilt from placement
     - whole sign-off, recorded
     - +37.3 (sign-off, func SS)
     - 0
     - +9.7 (sign-off, capture FF)
     - 0
     - 0
     - 5,006
     - `r05_signoff_pass.rst`
   * - 6
     - 181 x 84 um die, 52%, trial
     - routed, test-mode ECO
     - +38 (flow, after the tree)
     - 0
     - +13 (flow, after the tree)
     - 0
     - 0
     - 4,960
     - `r06_packed_outline_trial.rst`
   * - 7
     - as run 6, trees evened behind the muxes
     - routed, sign-off timing
     - +19.3 (sign-off, func SS)
     - 0
     - +11.6 (sign-off, capture FF)
     - 1 (M2)
     - 0
     - n/a
     - `r07_trees_behind_muxes.rst`
   * - 8
     - port hold in the ECO, no padding
     - routed, sign-off timing
     - +56.0 (sign-off, func SS)
     - 0
     - +7.0 (sign-off, capture FF)
     - not read
     - 0
     - n/a
     - `r08_port_hold_in_eco.rst`
   * - 9
     - as run 8, late clock gates moved up
     - routed, withdrawn
     - +43 (flow)
     - 0
     - n/a
     - 0
     - 0
     - n/a
     - `r09_clock_gates_moved_up.rst`
   * - 10, 11
     - scan_en port buffer kept
     - whole sign-off
     - +55.8 (sign-off, func SS)
     - 0
     - +4.6 (sign-off, capture FF)
     - 0
     - 0
     - 4,630
     - `r11_port_buffer_kept.rst`
   * - 12
     - as run 11, clean checkout of ``b9cb3be``
     - whole sign-off, recorded, release run
     - +55.8 (sign-off, func SS)
     - 0
     - +4.6 (sign-off, capture FF)
     - 0
     - 0
     - 4,630
     - `r12_release_signoff.rst`
   * - 13
     - release 1.1 ECO on run 12, first edit
     - routed, frozen and equivalence checks
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - `r13_drain_stall_eco.rst`
   * - 14
     - release 1.1 ECO, reused nets checked by value
     - whole sign-off outside the function group
     - +55.7 (sign-off, func SS)
     - 0
     - +6.3 (sign-off, func and capture FF)
     - 0
     - 0
     - 4,645
     - `r13_drain_stall_eco.rst`
   * - 15
     - releases 1.0 and 1.1, clean checkout of ``094e7e4``
     - whole sign-off of both, recorded, release runs
     - +55.8 (1.0), +55.7 (1.1), func SS
     - 0
     - +4.6 (1.0), +6.3 (1.1)
     - 0
     - 0
     - 4,630 (1.0), 4,645 (1.1)
     - `r15_release_1_1.rst`
   * - 16
     - release 1.1 layout of run 15, diagnosed
     - hold cells, arrivals and power by class
     - +55.7 (sign-off, func SS)
     - 0
     - +6.3 (sign-off)
     - 0
     - 0
     - 4,645
     - `r16_hold_diagnosis.rst`
   * - 17
     - release 1.2 trial layouts a to i
     - global route and routed repair, layout tool only
     - +37 to +41 (flow)
     - 0
     - n/a
     - 0
     - 0
     - 4,408 (trial i)
     - `r17_clock_schedule_trials.rst`
   * - 18
     - release 1.2, first sign-off runs
     - whole sign-off; pins, hold margin and shift reference fixed
     - +37.8 (first run), +54.7 (candidate), func SS
     - 0
     - +1.1 (first run), +4.4 (candidate)
     - 0
     - 0
     - 4,367 (first run), 4,375 (candidate)
     - `r18_recovery_signoff.rst`
   * - 19
     - releases 1.0, 1.1 and 1.2, clean checkout of ``a6746b7``
     - whole sign-off of all three, 1.2 recorded, release run
     - +55.8 (1.0), +55.7 (1.1), +54.7 (1.2), func SS
     - 0
     - +4.6 (1.0), +6.3 (1.1), +4.4 (1.2)
     - 0
     - 0
     - 4,630 (1.0), 4,645 (1.1), 4,375 (1.2)
     - `r19_release_1_2.rst`
   * - 20
     - grade, release 1.1 netlist synthesized at 1.111 ns; 1.2 routed
     - timing plan at placement, global route and on the 1.2 layout
     - +29.0 (flow, global route); 1.2 layout -102.3
     - 0; 1.2 layout -3,226
     - n/a
     - 0
     - n/a
     - 4,425 (global route)
     - `r20_grade_plan.rst`
   * - 21
     - grade layouts a and b
     - whole sign-off; slew, hold margin, periods and frozen input fixed
     - +41.7 (a), +38.8 (b), func SS
     - 0
     - +4.8 (a), +6.0 (b)
     - 0
     - 0
     - 4,451 (b)
     - `r21_grade_layouts.rst`
   * - 22
     - releases 1.0 to 1.3, clean checkout of ``e9853d9``
     - whole sign-off of all four, grade recorded, release run
     - +55.8 (1.0), +55.7 (1.1), +54.7 (1.2), +38.8 (1.3), func SS
     - 0
     - +4.6 (1.0), +6.3 (1.1), +4.4 (1.2), +6.0 (1.3)
     - 0
     - 0
     - 4,630 (1.0), 4,645 (1.1), 4,375 (1.2), 4,451 (1.3)
     - `r22_release_1_3.rst`
   * - 23
     - release 1.4: release 1.2 flow with 45 spare islands, layouts a and b
     - whole sign-off (b); tie cells held after a
     - +52.2 (b), func SS
     - 0
     - +6.1 (b)
     - 0
     - 0
     - 4,456.7 (b), 2.02% spare
     - `r23_spares_plan_layouts.rst`
   * - 24
     - release 1.4.1: metal revision on nine spare gates and one spare flop
     - whole sign-off; routes on M1 to M7, then M1 to M5
     - +52.2, func SS
     - 0
     - +6.1
     - 0
     - 0
     - 4,456.7, 0 cells added, 29 nets rerouted
     - `r24_metal_revision.rst`
   * - 25
     - releases 1.4 and 1.4.1 alone, clean checkout of ``296dbc0`` and ``a9608b6``
     - whole sign-off of each, recorded; release runs; whole shift runs
     - +52.2 (1.4), +52.2 (1.4.1), func SS
     - 0
     - +6.1 (both)
     - 0
     - 0
     - 4,456.7 (both)
     - `r25_spares_irq_closure.rst`
   * - 26
     - releases 1.0 to 1.4.1, clean checkout of ``d032d02``
     - ``make signoff`` of all six configurations; release runs of 1.4 and 1.4.1; whole shift runs
     - +55.8 (1.0), +55.7 (1.1), +54.7 (1.2), +38.8 (1.3), +52.2 (1.4, 1.4.1), func SS
     - 0
     - +4.6 (1.0), +6.3 (1.1), +4.4 (1.2), +6.0 (1.3), +6.1 (1.4, 1.4.1)
     - 0
     - 0
     - 4,630.3 (1.0), 4,644.6 (1.1), 4,374.9 (1.2), 4,450.8 (1.3), 4,456.7 (1.4, 1.4.1)
     - `r26_six_configurations.rst`
   * - 27
     - release 1.5: plan trial after the tree; first layout of the synthesized patched RTL
     - whole sign-off
     - +78.0, func SS; +17.4, capture SS
     - 0
     - -0.7 (capture FF)
     - 0
     - 0
     - 4,505.6
     - `r27_clock_root_plan.rst`
   * - 28
     - release 1.5: release 1.4.1 netlist with the muxes replaced; lead, balance and margins (28b to 28i)
     - sign-off timing and power of each; one whole sign-off (28b)
     - +51.0, func SS; +46.0, capture SS (28i)
     - 0
     - +6.7 (28i, capture FF)
     - 0
     - 0
     - 4,493.4 (28i)
     - `r28_clock_root_closure.rst`
   * - 29
     - release 1.5 alone, clean checkout of ``cdc5fc8``
     - ``make clockroot-signoff``, recorded (SIGNOFF OPEN: cell area); views; whole shift run; release run
     - +51.0, func SS; +46.0, capture SS
     - 0
     - +6.7 (capture FF)
     - 0
     - 0
     - 4,493.4 (goal 4,459, open)
     - `r29_clock_root_signoff.rst`
   * - 31
     - release 1.5: repair steps on the sign-off extractor's parasitics, margins 7 ps (31a) and 10 ps (31b)
     - sign-off timing, power and placement of each
     - +50.9, func SS; +43.9, capture SS (31b)
     - 0
     - +2.7 (31a), +6.06 (31b), capture FF
     - 0
     - 0
     - 4,463.3 (31a), 4,475.7 (31b)
     - `r31_clock_root_parasitics.rst`
   * - 32
     - releases 1.0 to 1.5, clean checkout of ``2ce2ca7``
     - ``make signoff`` of all seven configurations (1.5 SIGNOFF OPEN: cell area); release 1.5 views, whole shift run, release run
     - +55.8 (1.0), +55.7 (1.1), +54.7 (1.2), +38.8 (1.3), +52.2 (1.4, 1.4.1), +50.9 (1.5), func SS
     - 0
     - +4.6 (1.0), +6.3 (1.1), +4.4 (1.2), +6.0 (1.3), +6.1 (1.4, 1.4.1), +6.06 (1.5)
     - 0
     - 0
     - 4,630.3 (1.0), 4,644.6 (1.1), 4,374.9 (1.2), 4,450.8 (1.3), 4,456.7 (1.4, 1.4.1), 4,475.7 (1.5, goal 4,459, open)
     - `r32_seven_configurations.rst`
   * - 33
     - release 1.5.1: metal revision of release 1.5 on twelve spare gates
     - whole sign-off (SIGNOFF OPEN: cell area of the base layers); views, whole shift run, release run
     - +50.9, func SS
     - 0
     - +6.06
     - 0
     - 0
     - 4,475.7 (goal 4,459, open), 0 cells added, 31 nets rerouted
     - `r33_reset_repair.rst`
