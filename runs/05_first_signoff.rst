.. ----------------------------------------------------------------------------
.. 05_first_signoff.rst  First whole sign-off run of the routed design
.. ----------------------------------------------------------------------------

=====================================
Run 5: first whole sign-off run
=====================================

1 Run
=====

The sign-off command was run whole (both modes, SS, TT and FF) on the routed base design of run 4 (commit
d73c44c), with 8 cores. The testbench files changed while the run was going on, so the results of the
checks that simulate (bench, gatesim, coverage, mutants) are of a testbench between two versions and are
not taken as this run's figures; the committed testbench gives seven of ten runs passing (signoff/pending).

2 Result
========

The check lines of the report are given below as printed, with their times.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 89 s
   PASS  design       14 of 14 items passed, 116 s
   FAIL  structure    4 of 6 items passed, 117 s
           fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": s_axi_bresp[0], s_axi_rresp[0]
           fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
   PASS  placement    4 of 4 items passed, 220 s
   PASS  crossings    2 of 2 items passed, 311 s
   PASS  grid         7 of 7 items passed, 471 s
   PASS  equiv        6 of 6 items passed, 476 s
   PASS  rtl          6 of 6 items passed, 688 s
   PASS  lvs          7 of 7 items passed, 859 s
   PASS  macros       15 of 15 items passed, 1389 s
   FAIL  electrical   11 of 13 items passed, 1396 s
           fail slew/func/SS: 2 pins over; worst hold16168/Y 0.3577 ns (at most 0.32), hold16126/Y 0.3525 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 1404 s
   PASS  slack        36 of 36 items passed, 1411 s
   PASS  corners      11 of 11 items passed, 1412 s
   PASS  power        4 of 4 items passed, 1894 s
   PASS  ir           2 of 2 items passed, 2339 s

3 Diagnosis and fixes
=====================

- structure: the AXI slave answers only OKAY or SLVERR, so the low bit of each response is always 0, and the
  two low address bits are ignored, as the interface states. Both are now listed under [[allow]] with their
  reasons (commit 5435083).
- electrical: two hold cells on SRAM inputs, of the weak delay cells freed for hold repair, drive slews of 358
  and 353 ps against 320. The route stage now repairs slew a second time with 20% in hand (commit 5435083);
  not yet run through sign-off.
- Timing passes at every corner in both modes: setup, hold, and the port budgets from the mean clock arrival.

4 Not checked
=============

The run had not reached routing, drc, clocks, sdc, constrained, exceptions, goals and record when this record
was written; their results, and those of the simulating checks on a settled testbench, are for the next run.
The macro timing rests on the typical-only SRAM views, so SRAM path figures are estimates.
