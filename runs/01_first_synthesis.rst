.. ----------------------------------------------------------------------------
.. 01_first_synthesis.rst  Cell count and the buffer depth
.. ----------------------------------------------------------------------------

=====================================
Run 1: first synthesis and sizing
=====================================

1 Purpose
=========

BUFFER_CELLS sets the slots of each cell buffer's free list, from 48 to 64. The plan sets it once from the first
synthesis of the whole design, to bring the standard-cell count nearest the planned 47,000, and corrects the
planned size if the count is still far off.

2 Result
========

The whole RTL was synthesized at both ends of the range, at the slow corner with the functional constraints
and registers kept by name. The counts are given below.

.. table:: Synthesis at both buffer depths

   ============  ================  ===========  ======  =====================
   BUFFER_CELLS  Standard cells    No buffers   Flops   Cell area (um2)
   ============  ================  ===========  ======  =====================
   64            79,920            79,866       18,942  11,418
   48            78,776            78,740       18,810  11,262
   ============  ================  ===========  ======  =====================

The depth moves the count by 1,144 cells, far less than the 32,000 between the count and the plan. BUFFER_CELLS
is therefore 48, the value nearest 47,000, and the planned size is corrected to the measured count of about
79,000 cells. No logic was added or removed to approach the plan.

3 Cause of the difference
=========================

The kit's scan flops have an inverted output only, and a plain flop must have a scan twin, so nearly every
register drives an inverter: 18,954 INVx1 cells at BUFFER_CELLS = 64. Keeping register names for sign-off
and the equivalence check adds about 6%. The 73 counters of 32 bits in the register block come to about
9,000 cells, and the credit tracker's per-queue arithmetic to about 20,000 in a trial mapping. The 32-bit
counters and the per-queue counts of the credit window are the specification's, so neither was cut.

4 Not checked
=============

The synthesis timing estimate has no wires and was not taken as a result. The later RTL changes moved the
count to 81,964 cells (11,586 um2) at commit 405c7d3, with BUFFER_CELLS unchanged.
