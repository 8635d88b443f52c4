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
