.. ----------------------------------------------------------------------------
.. 02_first_placement.rst  Placed timing of the whole design
.. ----------------------------------------------------------------------------

=====================================
Run 2: first full placement
=====================================

1 Purpose
=========

The first run of the whole RTL (commit 405c7d3, BUFFER_CELLS = 48) through floorplan, power grid, scan
swap, global placement, chain stitching, repair and detailed placement, on the base outline. The target at
this stage is setup at the slow corner within 5% of the period (WNS of clk no worse than -45 ps) with scan
flops, clock gates, derates and uncertainty in, and axi_clk met.

2 Result
========

The placed design meets the target. The figures below are from the placement report.

.. table:: Placed figures

   ====================================  =============================
   Figure                                Value
   ====================================  =============================
   Standard-cell area                    13,481 um2 (scan flops in)
   Utilization over core minus macros    44.1%
   clk WNS / TNS                         -10.4 ps / -29.2 ps (6 endpoints)
   axi_clk WNS                           +300.6 ps
   Global-route estimate                 18.2% of resources, no overflow
   Static drop estimate (VDD)            under 1% (slow corner, default activity)
   ====================================  =============================

The worst paths are short of the period by a few gate delays, and each sits inside one unit:

.. table:: Worst paths at placement

   ===================================================  ===============================================  ==========
   Start                                                End                                              Slack (ps)
   ===================================================  ===============================================  ==========
   u_cell_timer.phase[2]                                u_credit_tracker.g_link[3].below_cap             -10.4
   u_axi_slave.ar_address[4]                            u_csr_block.decode_error                         -8.9
   g_link[0].u_ingress_port.start                       g_link[0].u_cell_buffer.free_slot[0]             -4.5
   u_cell_timer.phase[2]                                u_credit_tracker.g_link[9].below_cap             -1.7
   ===================================================  ===============================================  ==========

The first path decodes the cell-time phase into the send and shift strobes of the credit tracker and then runs
23 gates through the landing of a report into the below-cap flag. The second crosses from axi_clk into the
register block's address decode within one core cycle. The third is the free-slot search behind a start beat.

3 Next
======

The phase strobes can be decoded a cycle early in the cell timer, and the address decode registered on the
axi_clk side, which takes the first two paths off the loop. These are left for the RTL pass that the
testbench findings call for.

4 Not checked
=============

Clocks are ideal here; hold is not judged before the clock tree. The drop figure is the layout tool's estimate
with default activity, not sign-off's. Timing rests on the typical-only SRAM models for macro paths, so those
figures are estimates.
