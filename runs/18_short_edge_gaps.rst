.. ----------------------------------------------------------------------------
.. 18_short_edge_gaps.rst  M8 gaps at SRAM edges mended, both outlines
.. ----------------------------------------------------------------------------

==================================================
Run 18: M8 gaps at SRAM edges, both outlines again
==================================================

1 Fault
=======

The reduced outline of run 17 had five M8 gaps under the kit's rule M8.S.5, which asks 80 nm from an edge of
80 nm to under 120 nm. Each lay between the 80 nm end of a core M8 strap and the M8 pad of a stack from M4 to
M9 at the edge of a cell buffer's SRAM. The grid generator ends a core strap at the technology LEF's spacing,
40 nm from the SRAM, and each stack at the SRAM's edge ends in a 188 x 40 nm pad, the minimum area of M8, that
reaches the edge. The base outline has the same straps, but its SRAMs sit 7.776 um higher against them, so
none of its pads came within 80 nm of a strap end (the nearest was 123.8 nm).

.. table:: M8 gaps under M8.S.5 in run 17's reduced outline

   ======================  ========  ========================================================
   Middle of gap (um)      Gap (nm)  Seen by the deck
   ======================  ========  ========================================================
   (67.180, 139.468)       40.0      yes, across the common projection
   (67.180, 128.706)       45.2      no, corner to corner
   (67.180, 117.930)       79.8      no, corner to corner
   (330.727, 139.468)      58.0      yes, across the common projection
   (330.727, 128.706)      61.7      no, corner to corner
   ======================  ========  ========================================================

Sign-off's drc reads 108 of the reduced die's 540 windows of 10 um, which its seed draws, and passed run 17
with the default seed. Its deck measures M8.S.5 along the common projection of the two edges, so the three
corner gaps are not reported in any window.

2 Fix
=====

The macro grid of the SRAMs has a halo of 120 nm, so every core M8 strap ends 160 nm from the SRAM
(flow/pdn.tcl). The rails and the M9 straps are unchanged. The grid generator now keeps more of the stacks
at SRAM edges (491 warnings of removed stacks in each outline, against 984), and no longer draws the channel
straps between two SRAMs that would then meet only one M9 strap (6 straps fewer in the base outline and 8 in
the reduced one). Both outlines were laid out again from the grid on, the reduced one from the new base layout
as before (``make views``, 8 threads, 12 minutes).

3 Own check of short-edge gaps
==============================

``make check-short-edges`` (scripts/check_short_edges.py, in KLayout) reads an outline's final GDS whole,
merges M8 and M9, and holds every pair of facing edges within 80 nm, one of which is under 120 nm, to the
largest spacing that the deck gives for their two lengths (S.2 to S.5). It measures the true distance, so a
gap from corner to corner counts. Pairs of two edges of 120 nm or more are left to the deck.
``make check-short-edges-bad`` draws a layout of known gaps (tests/cases/short_edges_cases.py) and requires
the check to report exactly the six gaps of tests/cases/short_edges_cases.txt, which leaves out a gap of
exactly 80 nm and two long edges, and to fail on a layout without M9. It also runs in CI.

.. table:: Short-edge gaps under their rule, whole die

   ===================  ===================  ===================  ====================================
   Layout               Base                 Reduced              Nearest gap at an M8 short edge
   ===================  ===================  ===================  ====================================
   run 17 (7f03133)     0                    5 (FAIL)             40.0 nm (reduced)
   run 18               0 (PASS)             0 (PASS)             178 nm (reduced), none within 200 nm
                                                                  in the base outline
   ===================  ===================  ===================  ====================================

Sign-off's drc of the new reduced outline with ``--only drc --seed 5``, whose windows cover the first gap of
section 1, passed with 0 judged markers in 108 windows.

4 Sign-off
==========

Both outlines were built in a checkout whose layout inputs were those of commit 4faa58a, and a clean clone of
commit a866c85 built them again with the same final DEF digests, e0cfdcc34b4d3bd8273dd7a48e87cb61 (base) and
b2ae478ea0dda0e2d122633b1791bd68 (reduced), in 7 minutes. Sign-off then ran with ``--record`` on each
outline, one after the other, and wrote the figures to runs/signoff.csv.

.. code-block:: text

   base outline     SIGNOFF PASS sandbar_fe: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
                    faults, record (30 min)
   reduced outline  SIGNOFF PASS sandbar_fe-reduced: 29 passed, frozen included; not applicable: antenna,
                    rebuilt, levels, faults, record (36 min)

   PASS  drc      0 judged markers; the deck ran on 116 of the die's 576 windows    base
   PASS  mutants  28 of 30 caught (all), 19 of 20 (control)                          base

The table below gives the main figures against run 17.

.. table:: Run 17 and run 18, sign-off's figures

   ================================  ==================  ==================  ==================  ==================
   Figure                            17 base             18 base             17 reduced          18 reduced
   ================================  ==================  ==================  ==================  ==================
   setup slack, SS (ps)              +39.3               +43.1               +34.9               +33.1
   hold slack, FF (ps)               +9.4                +6.2                +10.0               +10.4
   scan shift setup, SS (ns)         +6.51               +6.51               +6.51               +6.51
   power, TT (mW)                    139.4               139.7               139.7               139.5
   static IR drop, VDD / VSS (%)     1.28 / 0.43         1.12 / 0.34         1.22 / 0.58         1.09 / 0.56
   port skew (ps)                    10                  10                  14                  15
   standard-cell area (um2)          13,163              13,149              13,241              13,184
   wire length (um)                  854,884             855,837             859,672             859,776
   ================================  ==================  ==================  ==================  ==================

The worst setup path of the base outline runs from a credit tracker's history queue into an outstanding
count, and its worst hold path at FF into a cell buffer's SRAM write data. The IR drop fell in both rails of
both outlines. Which change of the grid gave that was not measured.

.. table:: Own checks of the run 18 layouts

   ====================================  ===================================  ===================================
   Check                                 Base                                 Reduced
   ====================================  ===================================  ===================================
   short-edge gaps of M8 and M9          0 under their rule                   0 under their rule
   reset values and stored polarity      19,477 registers shown               same
   scan shift, routed netlist            16 chains pass, 19,392 flops, 75     same
                                         spare flops off the chains
   four-state reset, RTL and netlist     433 cycles, control outputs known    same
   SLVT share, routed                    8.8%                                 9.2%
   view check, SS and FF                 FAIL: scan_in[15] 5.41 ps (setup,    within 4.3 ps, 0 beyond 5 ps; 964
                                         FF) and 5.75 ps (hold, FF) off       pins equal; shift: 0 registers
                                         flat timing, the only port beyond    without a clock
                                         5 ps; 964 pins equal; shift: 0
                                         registers without a clock
   eqcheck, synthesized against RTL      equivalent (exit 0)                  equivalent (exit 0)
   eqcheck, final against synthesized    equivalent (exit 0), register by     equivalent (exit 0), register by
                                         register                             register
   register block against its 1.1 text   equivalent (exit 0)                  same RTL
   retimed list                          6,205 registers in 21 modules,       same
                                         matches the committed list
   pin comparison                        south, east and west identical,      \-
                                         north in order
   spare comparison                      900 spare cells, the same in both,   within 33.3 um of a cluster
                                         within 34.1 um of a cluster
   ====================================  ===================================  ===================================

Each check with a failing case was also seen to fail on it.

5 Misses and not done
=====================

- The view check fails in the base outline on scan_in[15]. Its port net runs 89 um on M5 alone over the
  g_link[11] cell buffer to its first cell south of the macro row (1.83 kOhm, 15.5 fF at SS), and the Liberty
  views read 5.41 ps (setup) and 5.75 ps (hold) more delay on it than flat timing, against the check's 5 ps.
  The views are therefore 5.75 ps optimistic for hold at that port. In run 17 the same net ran partly on M7,
  and every port was within 4.5 ps. Routing the north scan ports' nets on M6 and M7 would likely bring it back
  within 5 ps. That was not tried here, since it changes the layout again.
- The deck's M8.S.6 asks 120 nm from an edge of 120 nm to under 500 nm. The M8 pads of the rail stacks beside
  each M8 strap have 282 nm edges 75 nm from the strap (2,446 such pairs in the base outline and 2,248 in the
  reduced one), as in run 17. Sign-off counts M8.S.6 among the rules that stock blocks break and does not judge
  it, and the own check leaves edges of 120 nm and more to the deck.
- Sign-off's drc reads a fifth of the windows with the default seed, and a second seed only for the reduced
  outline. The own check covers only the short edges of M8 and M9 over the whole die.
- Release 1.4 is not yet signed off with ``--release``.
