.. =============================================================================
.. r02_first_route.rst
.. First routed layout and first sign-off timing
.. =============================================================================

===========================================
Run 2: 2.2:1 outline, first routed layout
===========================================

1 What was run
==============

The outline was held at 2.2:1 with the 201 um macro band, giving a core of
201.3 x 91.5 um at 41.3% starting utilization. The clock tree was built from
the group muxes at the clock root, with the register-file and RAM clock pins
hung on the register tree. The design was routed, extracted and streamed to
GDS, and sign-off timing and electrical checks were run on it
(``signoff run --only slack,electrical,clocks``).

2 Results
=========

The flow figures at each stage are listed below.

==============  ==========  =====  =================  ========  ===
Stage           WNS (ps)    TNS    Hold (ps)          Overflow  DRC
==============  ==========  =====  =================  ========  ===
Placement       +41         0      -11 before repair  n/a       n/a
Clock tree      +72         0      +15 (margin)       n/a       n/a
Global route    +70         0      met                0         n/a
Final, RCX      +59.3       0      +13.9              n/a       0
==============  ==========  =====  =================  ========  ===

The floorplan IR run read 1.83% (VSS) and 1.53% (VDD) at the bumps, under the
2.0% aim. Functional setup and hold passed in sign-off. The failures were::

  fail slew/func/SS: 1908 pins over; worst ...u_element.s3_big_sig[19]$_DFF_P_/SE 0.5892 ns (at most 0.32)
  fail port_buffers: 35 ports meet logic with no buffer or pad between: core_rst_n, ctrl_rst_n, scan_en, scan_in[0] ...
  fail output_hold/shift/SS: -0.13931 ns, u_sequencer.a_rd_addr[2]$_DFF_P_/QN to scan_out[2]
  fail hold/capture/SS: -0.03648 ns, scan_in[10] to scan_lockup_10_0/D; 15 of 19435 endpoints miss
  fail setup/capture/SS: -0.003389 ns, scan_en to u_clocks.scan_en_retimed[0]$_DFF_N_/D

3 Diagnosis and fix
===================

The scan enable trees were built after timing repair and never sized, so the
scan enable pins of the element registers saw slews up to 589 ps. The flow
only repairs the functional constraints, which hold ``scan_en`` and
``test_mode`` by case analysis, so no hold repair ever saw the shift and
capture paths. The inputs under case analysis were skipped by the port
buffering. The fix (run 3) buffers every input port by hand, repairs the scan
enable trees for slew, and adds a hold repair against the shift and capture
constraints at SS and FF after routing, as a scripted ECO stage.
