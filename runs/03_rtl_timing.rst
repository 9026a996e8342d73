.. ----------------------------------------------------------------------------
.. 03_rtl_timing.rst  Long paths taken out of the RTL
.. ----------------------------------------------------------------------------

======================================
Run 3: long paths taken out of the RTL
======================================

1 Cause
=======

Run 2 met the placement target, but placements of the same netlist scattered by tens of picoseconds, and a
later placement of the unchanged RTL (commit c0c6aa0) read -82.5 ps. Its worst paths all ran through logic that
waits on a late signal and then does arithmetic:

- the credit tracker's landing of a report: the two charges seen in flight are added to the landed count,
  a send is taken off, and the result is compared with the buffer size twice (now and after a charge), all
  in series behind the charge registers;
- the same landing behind the phase decode (send and shift strobes) and behind the CREDIT_EN bit, which
  comes over a long wire from the register block;
- the cell buffer's free-slot search behind a take: decode of the taken slot, clear, then the two-level
  priority encode;
- the register block's address decode, which sits one core cycle behind an axi_clk register.

2 Fix
=====

Each fix keeps the behaviour at the ports. The testbench gave the same results before and after (all runs but
cell_sync, whose failure is a testbench reading of the specification that changed, see the testbench record).

- Every count that the charges and sends of one cycle can make (offsets -1 to +3) is compared with the size
  from registers alone; the late bits only select a result.
- The strobes are decoded from the phase before and registered in each link; the link's settings are
  registered in the credit tracker, a cycle behind the register block.
- The free list searches both outcomes of a take (taken and not taken) from registered state, and the take
  selects one.
- The register block registers the address from the axi_clk side and decodes it a cycle later; an access
  starts once the request has been seen for two cycles.

3 Result
========

The worst placed paths before and after are given below, at the slow corner with ideal clocks.

.. table:: Placed timing before and after

   ===============================  ===============  ==============
   Figure                           c0c6aa0          after the fix
   ===============================  ===============  ==============
   clk WNS                          -82.5 ps         -4.1 ps
   clk TNS                          -134.6 ps        -5.8 ps
   Failing endpoints                3                2
   axi_clk WNS                      +356.3 ps        +284.9 ps
   Standard-cell area               13,580 um2       13,803 um2
   ===============================  ===============  ==============

.. table:: Worst paths before and after

   =========================================================  ==========  ==========
   Path                                                        Before      After
   =========================================================  ==========  ==========
   credit_tracker charge_seen to below_cap (link 0)            -82.5 ps    met
   register block credit_en to credit_tracker below_cap        -51.5 ps    met
   credit_tracker land_committed to below_cap (link 1)         \-          -4.1 ps
   cell_timer phase_valid to queue_manager fifo_address        \-          +1.2 ps
   =========================================================  ==========  ==========

4 Not checked
=============

Placement alone, ideal clocks, no hold. The area grew 1.6% for the parallel comparators and local copies.
