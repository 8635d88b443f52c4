.. =============================================================================
.. r31_clock_root_parasitics.rst
.. Fourth closure attempt of release 1.5: the repair on sign-off's parasitics
.. =============================================================================

==========================================================================
Run 31: release 1.5's repair on the sign-off extractor's parasitics
==========================================================================

1 Question
==========

Run 28 left the routed repair of release 1.5 with hold margins of 14 ps
(repair) and 16 ps (input port buffers), since sign-off saw 6 to 9 ps less
hold slack at FF than the layout tool on the ring inputs and on paths
between two group trees. Those margins pad every path that the difference
does not touch, and the cell area stayed 34 um2 over its goal. This run
looked for the cause of the difference on one database and took out what
it could.

2 Diagnosis
===========

All on the release 1.5 layout of commit ``158b851`` (run 29's), capture
mode at FF, path from ``g_row[0].g_column[0].u_element.output_result[3]``
to ``u_accumulator.g_row[0].write_data[3]``:

==============================================  ===============
Timing of the path                              Hold slack
==============================================  ===============
Sign-off (its extraction and timer)             +6.7 ps
Layout tool, its own extraction                 +14.3 ps
Layout tool, cut layers set back to ohms        +14.3 ps
==============================================  ===============

The platform's RC script puts the via resistances on the cut layers in
kilohms, so after it the layout tool's database held 0.0172 where the
technology gives 17.2 ohms. Setting them back changed no slack, so the
tool's extractor does not read them, and that was not the cause.

The sign-off command extracts in OpenROAD from the DEF (its SPEF names
OpenROAD as the program), and the layout tool's extractor is its own: on
this path it gave the launch register's output net 3.88 fF where sign-off
has 3.47 fF, and the ``test_clk`` port net 7.09 fF where sign-off has
6.85 fF. The repair steps were changed to read parasitics that OpenROAD's
extractor draws from a DEF of the database before each step (attempt
31a).

On the layout of 31a, the layout tool's timer with sign-off's own SPEF
gave the worst capture hold path at FF (into
``u_accumulator.g_row[0].write_data[62]``) +6.9 ps, where sign-off gave
+2.7 ps. The nets' loads were equal to 0.1 fF; the capture clock arrived
3.6 ps later in sign-off, all of it at ``u_func_mux_3``: the fall at the
output of its first NAND (``u_clk1_nand/Y``) had a late transition of
23.1 ps in sign-off against 13.0 ps in the layout tool, and the output NAND
after it took 18.4 ps against 15.1 ps. OpenROAD's slew report at that pin
gave 10.1 ps early and 23.1 ps late, with 37.8 to 54.8 ps at the select
pin ``B``, which ``test_mode`` drives: one BUFx4 port buffer with 43 loads
across the core. Sign-off's timer gives the output the late transition of
the select input too, although ``test_mode`` is held by case analysis in
every mode, and the layout tool's does not. With a transition of 15 ps
assigned to the select pins of the nine muxes, sign-off's timer gave the
same path +5.7 ps (+3.0 ps).

3 Attempts
==========

==== ======================================================= =========== ============ ============ ========= ===========
Run  Change                                                  Area um2    Setup SS     Hold         Power mW  Hold cells
                                                                         func / capt. (sign-off)             by repair
==== ======================================================= =========== ============ ============ ========= ===========
28i  release 1.5 as in run 29, margins 14 ps and 16 ps       4,493.4     +51 / +46    +6.7 (FF)    41.83     591
31a  parasitics from the sign-off extractor, margins 7 ps    4,463.3     +51 / +46    +2.7 (FF)    41.79     310
31b  31a with margins 10 ps                                  4,475.7     +51 / +44    +6.06 (FF)   41.81     442
==== ======================================================= =========== ============ ============ ========= ===========

Margin 7 ps is the hold goal and 1 ps for the later steps' changes. In 31a
only capture at FF fell under the goal (184 ends under +6 ps, the worst at
+2.7 ps), with func at FF at +6.1 ps and shift at FF at +5.5 ps (one spare
flop). Margin 10 ps adds 3 ps for the late transition of section 2. The
capture FF port step sized 612 (31a) and 609 (31b) input port buffers
against 577 in 28i: the ring inputs' clocks come out later with the sign-off
extractor's parasitics.

"Hold cells by repair" counts the buffers that the routed repair steps
inserted (func FF, shift SS, shift FF, capture FF). The sign-off figures
come from ``signoff run signoff/mxu-clock-root.toml --only
slack,power,placement`` on each layout; the other checks were not run here.

4 Result
========

31b is committed as release 1.5 (commits ``3f70728`` and ``2ce2ca7``): it
keeps every timing and power goal and lowers the cell area by 17.7 um2,
which is still 16.7 um2 over the goal. The goal stays open in
``signoff/pending``. Run 32 signs it off from a clean checkout.

The select transition of section 2 is a property of sign-off's timer on
these cells; a buffer of its own for the root muxes' select pins would
sharpen the edge and take the 3 ps back, but the spare check and the mode
change simulation find a test mux's select as the scan enable net of its
group, and that change was not tried. Even at the 7 ps margin that such a
buffer would allow, the area of 31a (4,463.3 um2) stands 4.3 um2 over the
goal, so by this reasoning it would not close the goal alone. Not run in this run: the full
sign-off and the own checks (run 32 runs them).
