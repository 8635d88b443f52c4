.. =============================================================================
.. r18_recovery_signoff.rst
.. First sign-off runs of release 1.2
.. =============================================================================

==========================================
Run 18: first sign-off runs of release 1.2
==========================================

1 What was run
==============

Three layouts of run 17's schedule went through sign-off runs of
``signoff/mxu-recovery.toml`` in the working build: a timing run of trial i,
a whole run of its successor, and a whole run of the release candidate. Each
failure led to the change that the next layout carries.

2 Timing of trial i
===================

``--only power,slack`` on trial i failed one check::

  fail output_hold/shift/FF: -0.041699 ns (at least 0), u_sequencer.b_rd_addr[7]$_DFF_P_/QN to scan_out[2]; 5 of 10 endpoints miss

Sign-off took the tap 3 scan enable retiming flop as the reference of the
shift port delays at FF, with a late arrival of 411 ps, where the layout
tool's timer, from the same constraints, took a group 1 register at 351 ps,
so the routed repair saw the path met by 19 ps. In shift the registers
spread over the four taps, and registers of every tree depth and of none
stand near the mean arrival (399 ps). The routed repair of release 1.2 now
holds the outputs in shift against the latest late arrival among the
registers within 5 ps of the one nearest the mean. Power was 42.04 mW.

3 Whole run of the next layout
==============================

The next layout added power recovery on setup slack after routing
(``repair_timing -recover_power 100`` with a 30 ps setup margin) and let the
tree builder size its buffers. The power recovery changed 1,671 to 3,499
cells, mostly in threshold, for no change in power that a sign-off power run
could show (42.05 mW against 42.04), and took the layout tool's setup slack
down to its margin. It was taken out again. The sized tree buffers
(BUFx4f for 242 of 414 leaves) took the clock network from 3.31 to 3.06 mW.

The whole run failed three checks::

  fail pins: 240 changes: ctrl_rst_n (was M5 76.32 0.0 76.344 0.084, is M5 79.776 0.0 79.8 0.084), ...
  fail pin_order: 211 changes: core_clk (was bottom edge after scan_out[2], is bottom edge after test_clk), ...
  fail hold_slack_ns: 0.001085 (at least 0.004)
  fail setup_slack_func_SS_ns: 0.037785 (at least 0.04)

The flow had placed the pins anew for the new netlist. They are now fixed
where the release 1.0 flow placed them, before global placement. The routed
repair ran at -0.01 ps, which leaves ends that its timer reads at 0 ps, and
sign-off read 1.1 ps on one of them. It now repairs every end under 5 ps
(the goal and 1 ps), and no end above. The port buffers are sized to the
same margin, or the repair pads the ring ports that they left at 2 ps. The
setup slack went with the power recovery.

4 Release candidate
===================

The layout with these changes (commit ``218517c``) passed every check but
the record, which needs a recorded run::

  PASS  frozen       4 of 4 items passed
  PASS  slack        51 of 51 items passed
  PASS  clocks       15 of 15 items passed
  PASS  goals        6 of 6 items passed
  ERROR record       0 of 1 items passed
  port_skew/func/SS/core_clk: 0.039474 ns (at most 0.0625), u_ring_in.data_group[2].data[2]$_DFF_P_/CLK at 0.2272, mean 0.2667; 0 of 1273 port registers over
  port_skew/func/FF/core_clk: 0.020025 ns (at most 0.0625), u_ring_in.data_group[4].data[0]$_DFF_P_/CLK at 0.1367, mean 0.1567; 0 of 1273 port registers over

Its figures are those of run 19, which rebuilt it from a clean checkout.

5 Not checked
=============

The shift workload's power and drop and the own checks did not run on these
layouts in this run. Run 19 has them.
