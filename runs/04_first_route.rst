.. ----------------------------------------------------------------------------
.. 04_first_route.rst  Outline from placement, clock trees, routing, GDS
.. ----------------------------------------------------------------------------

===============================================
Run 4: outline from placement, first routed GDS
===============================================

1 Outline
=========

The first clock tree and global route of the whole design (commit 95c4b24, outline still sized from an
estimate of 12,835 um2, 47.5% utilization after the tree) overflowed global routing: 2,276 tracks short
after the router's own passes. The outline was then derived again from the standard-cell area measured at
placement, 14,088 um2 with scan flops and repair buffers, at 42% and an aspect of 2.3: core 349.6 x 151.2 um
(52,859 um2), die 353.916 x 155.520 um. Global routing still overflowed, by 1,620 tracks on 1,208 gcell
edges. The congestion report put the worst edges at x = 41 um and x = 310 um, y = 103 to 111 um, which are
the pockets under the 42 um descriptor SRAMs between buffers 1 and 2 and 9 and 10. Cells placed there are
walled in by macros on three sides and reach the rest only over them on M5 to M7, so the pockets under the
descriptor SRAMs and under their 42 um channels were closed to placement (commit faa92c8). The run below
is of commit d73c44c, which also renames the scan-enable nets for the sign-off netlist reader.

2 Result
========

The run reached a routed database and a merged GDS in about 15 minutes on 8 threads. The figures of each
stage are given below, at SS for setup and at SS and FF for hold, with the layout tool's own parasitics
(estimated before routing, extracted after it).

.. table:: Stage figures of run 4

   ==================  ===========  ===========  ===========  ========  ===========  ================
   Stage               Setup SS     Hold SS      Hold FF      Util.     Overflow     Router markers
   ==================  ===========  ===========  ===========  ========  ===========  ================
   placement           +8.0 ps      \-           \-           42.1%     \-           \-
   clock tree          +21.3 ps     +16.2 ps     -14.4 ps     \-        \-           \-
   global route        -10.0 ps     +2.0 ps      -11.9 ps     \-        none left    \-
   after repair        +14.2 ps     +26.2 ps     +10.1 ps     \-        \-           \-
   final               +22.1 ps     +25.7 ps     +6.1 ps      43.8%     \-           1 signal, 3,115 grid
   ==================  ===========  ===========  ===========  ========  ===========  ================

The clock report of the final stage gives the trees below.

.. table:: Clock trees at SS

   ==========  ===========  ==========  ===================================
   Clock       Insertion    Spread      Farthest port register from mean
   ==========  ===========  ==========  ===================================
   clk         243.2 ps     21.9 ps     +7.3 ps
   axi_clk     257.8 ps     2.3 ps      -1.5 ps
   ==========  ===========  ==========  ===================================

3 Open
======

The router leaves 1,884 cut-spacing markers on V8 and 1,230 metal-spacing markers on M8, all on the supply
grid, where the via arrays between the 80 nm M8 straps and M9 stand too close. The power grid needs another
strap and via arrangement; signal routing is clean but for one marker. The sign-off run on this database is
recorded separately.

4 Not checked
=============

Timing here is the layout tool's; sign-off extracts again. SRAM paths rest on the typical-only macro models
and are estimates.
