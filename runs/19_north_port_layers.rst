.. ----------------------------------------------------------------------------
.. 19_north_port_layers.rst  North port nets across the macro row on M6 and M7
.. ----------------------------------------------------------------------------

=========================================================
Run 19: north port nets on M6 and M7, both outlines again
=========================================================

1 Fault
=======

With the layouts of run 18 the view check failed in the base outline. It holds every port of both outlines
to 5 ps between the Liberty views in a one-instance wrapper and flat timing of the routed netlist with its
parasitics, at SS and FF.

.. table:: Ports beyond 5 ps in run 18, base outline

   ======  =====  ===========  =========  ==========  ====================
   Corner  Check  Port         Flat (ps)  Views (ps)  Views minus flat (ps)
   ======  =====  ===========  =========  ==========  ====================
   SS      hold   scan_in[15]  92.87      98.61       +5.74
   FF      setup  scan_in[15]  435.85     430.44      -5.41
   FF      hold   scan_in[15]  39.21      44.96       +5.75
   ======  =====  ===========  =========  ==========  ====================

The port net of scan_in[15] ran 89 um on M5 alone over the g_link[11] cell buffer to its first cell, a hold
cell south of the macro row. The report of that path at FF shows the difference: with the views, the
outside driver (BUFx2_ASAP7_75t_R) sees the net's 15.75 fF as one load and takes 19.14 ps; in flat timing it
sees the same net through the wire's resistance and takes 11.89 ps, and the wire and the first cell then take
13.65 and 44.64 ps. The more resistance and capacitance a port wire has, the further the two part. In both
outlines the north scan inputs had the largest differences (the reduced outline's worst was scan_in[13],
4.29 ps), since every scan pin above the macro row has its first cell 80 to 90 um away, south of the row or
in the gap east of the route tables.

.. table:: Largest differences in run 18, base outline, by port wire

   ===========  ====================================  ======================
   Port         Port wire (um by layer)               Views minus flat (ps)
   ===========  ====================================  ======================
   scan_in[15]  M5 89.4, M6 1.6                       5.75
   scan_in[3]   M4 22.6, M6 56.6, M7 3.3, others 4.3  3.98
   scan_in[14]  M4 14.0, M5 89.4                      3.53
   scan_in[1]   M4 9.4, M5 89.2                       3.34
   scan_in[0]   M5 1.3, M6 1.9, M7 86.5               1.84
   ===========  ====================================  ======================

2 Tries
=======

Each try started from run 18's clock-tree database of the base outline, laid out again from commit 6d3acf9
with run 18's final DEF digests, and ran the route, ECO and final stages, the views
and the view check, with 4 threads. The figure is the largest difference of any port at SS or FF.

.. table:: Tries on the base outline

   ==================================================================  ===========  =====================
   Try                                                                 Worst (ps)   Port
   ==================================================================  ===========  =====================
   run 18 (M5 where the router chose it)                               5.75         scan_in[15]
   global routing without M5 capacity over the SRAMs                   5.64         scan_in[1]
   scan port nets on M6 and M7                                         4.66         scan_in[3]
   the same, with twice the M6 and M7 spacing                          4.26         scan_in[3]
   the same, with twice the M6 and M7 width and spacing                4.01         scan_in[3]
   north port nets over the macro row on M6 and M7, three times the    3.82         scan_in[3]
   spacing
   ==================================================================  ===========  =====================

- Without M5 capacity over the SRAMs, the nets went down the channels between SRAMs and along the SRAMs'
  edges on M5 instead: scan_in[1], whose pin lies at the edge of a channel, still ran 89 um on M5.
- The extraction gives a wire of twice the width no less resistance (scan_in[3]: 1.28 kOhm on M6 and M7 at
  either width), so width gained only through the capacitance that the wider spacing took off (13.8 to
  10.7 fF on scan_in[3]).
- scan_in[3] is the worst port of every try on the upper layers. Its pin lies over the buffer SRAM of link 3,
  and its chain starts at a register of the route tables in the gap, 77 um east; no placement site is nearer
  to the pin than the gap or the rows south of the row.

3 Fix
=====

flow/north_ports.tcl selects the net of every pin on the north die edge that lies over an SRAM or over a
channel between two SRAMs: the 13 scan pairs above the macro row, 26 nets in each outline. The AXI, clock,
reset and test pins and the three scan pairs that stand over the gap have their first cells within a few
microns and are left as they were. Each selected net gets a routing rule of three times the M6 and M7
spacing and keeps to M6 and M7, the signal layers of least resistance (keep_net_layers, tools/net_layers.tcl).
The route stage gives both before global routing, and the ECO stage again before its rounds. Both outlines
were laid out again (``make views``, 8 threads), the reduced one from the new base layout as before.

.. table:: View check of the new layouts, worst port

   ========  =============================  =============================
   Outline   SS, views minus flat           FF, views minus flat
   ========  =============================  =============================
   base      -2.76 setup, +2.33 hold        -3.82 setup, +3.12 hold
             (scan_in[3])                   (scan_in[3])
   reduced   -3.18 setup, +2.94 hold        -3.37 setup, +3.33 hold
             (scan_in[13])                  (scan_in[13])
   ========  =============================  =============================

.. table:: Largest differences of run 19, by port wire

   ========  ===========  =============================  ======================
   Outline   Port         Port wire (um by layer)        Views minus flat (ps)
   ========  ===========  =============================  ======================
   base      scan_in[3]   M6 79.2, M7 12.2, M5 0.1       3.82
   base      scan_in[15]  M6 6.6, M7 88.1, M5 0.1        2.46
   base      scan_in[14]  M6 14.2, M7 89.7, M5 0.1       2.25
   reduced   scan_in[13]  M6 70.2, M7 18.7, others 0.3   3.37
   reduced   scan_in[3]   M6 78.2, M7 15.6, M5 0.3       3.09
   ========  ===========  =============================  ======================

The port wires were measured in the final DEFs. Wire into the M5 pins stays on M5 for 0.1 to 0.5 um. The
port net of scan_in[15] now has 1.43 kOhm and 10.4 fF in the extracted parasitics, against 1.83 kOhm and
15.5 fF in run 18.

4 Sign-off
==========

Both outlines were laid out from commit 12e02cd, and a clean clone of that commit laid them out again with the
same final DEF digests, ad1fa7622aa99bdf50bac8d7b61c4ed6 (base) and 3b9581bc667ef56acdebb641f5cb5f03
(reduced). ``make signoff SIGNOFF_FLAGS=--record`` then ran the own checks and sign-off on each outline, one
after the other, and the pin and spare comparisons, and wrote the figures to runs/signoff.csv. It ended with
exit 0.

.. code-block:: text

   base outline     SIGNOFF PASS sandbar_fe: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
                    faults, record
   reduced outline  SIGNOFF PASS sandbar_fe-reduced: 29 passed, frozen included; not applicable: antenna,
                    rebuilt, levels, faults, record

   PASS  routing  6 of 6 items passed                                                base
                  note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  drc      0 judged markers; the deck ran on 116 of the die's 576 windows    base
   PASS  drc      0 judged markers; the deck ran on 108 of the die's 540 windows    reduced
   PASS  mutants  28 of 30 caught (all), 19 of 20 (control)                          both

``signoff run signoff/sandbar_fe-reduced.toml --only drc --seed 5`` on the new reduced layout passed too, with
0 judged markers in 108 windows.

The routing note concerns the 26 port nets of section 3: their rule asks more than the LEF's spacing, and
sign-off holds them to the LEF's, as every other net.

.. table:: Run 18 and run 19, sign-off's figures

   ================================  ==================  ==================  ==================  ==================
   Figure                            18 base             19 base             18 reduced          19 reduced
   ================================  ==================  ==================  ==================  ==================
   setup slack, SS (ps)              +43.1               +43.4               +33.1               +26.5
   hold slack, FF (ps)               +6.2                +4.5                +10.4               +4.2
   scan shift setup, SS (ns)         +6.51               +6.51               +6.51               +6.52
   power, TT (mW)                    139.7               139.7               139.5               139.5
   static IR drop, VDD / VSS (%)     1.12 / 0.34         1.11 / 0.35         1.09 / 0.56         1.01 / 0.34
   port skew (ps)                    10                  9                   15                  14
   standard-cell area (um2)          13,149              13,146              13,184              13,130
   cells, placed and routed          92,800              92,742              94,805              93,850
   wire length (um)                  855,837             857,054             859,776             854,791
   ================================  ==================  ==================  ==================  ==================

The worst hold paths at FF in both outlines now end at a cell buffer's SRAM write data (g_link[0] in the base
outline, g_link[6] in the reduced one), 4.5 and 4.2 ps clear of the 8 ps hold uncertainty. The worst setup
paths run from a credit tracker's history queue into an outstanding count, as in run 18. The port nets of
section 3 are not on either path. The new layouts differ from run 18's beyond those nets, since the ECO stage's
repairs and the reduced outline's placement start from the new routes; why the reduced outline's setup slack
fell by 6.6 ps was not traced.

.. table:: Own checks of the run 19 layouts

   ====================================  ===================================  ===================================
   Check                                 Base                                 Reduced
   ====================================  ===================================  ===================================
   view check, SS and FF                 within 3.82 ps (scan_in[3]), 0       within 3.37 ps (scan_in[13]), 0
                                         beyond 5 ps; 964 pins equal; shift:  beyond 5 ps; 964 pins equal; shift:
                                         0 registers without a clock          0 registers without a clock
   short-edge gaps of M8 and M9          0 under their rule                   0 under their rule
   reset values and stored polarity      19,477 registers shown               same
   scan shift, routed netlist            16 chains pass, 19,392 flops, 75     same
                                         spare flops off the chains
   four-state reset, RTL and netlist     433 cycles, control outputs known    same
   SLVT share, routed                    8.8%                                 8.9%
   equivalence, final against synthesis  equivalent (exit 0), register by     equivalent (exit 0), register by
                                         register                             register
   retimed list                          6,205 registers in 21 modules,       same
                                         matches the committed list
   pin comparison                        south, east and west identical,      \-
                                         north in order
   spare comparison                      900 spare cells, the same in both,   within 32.5 um of a cluster
                                         within 34.1 um of a cluster
   ====================================  ===================================  ===================================

Each check with a failing case was also seen to fail on it in the same run.

5 Misses and not done
=====================

- scan_in[3] keeps the largest difference of the base outline, 3.82 ps. Its port wire is 91 um long because
  its chain starts in the gap, 77 um east of its pin; a chain order that starts nearer the pin was not tried,
  since it would change the test patterns of both outlines.
- The hold slack at FF fell to 4.5 ps (base) and 4.2 ps (reduced) from 6.2 and 10.4 ps; the ECO stage holds
  its own reading 5 ps clear, and sign-off read these two paths lower than it.
- The rule's spacing of three tracks on M6 and M7 is not judged by sign-off, which holds those nets to the
  LEF's spacing; the view check is what shows its effect.
- Sign-off's drc reads a fifth of the windows with the default seed, and a second seed only for the reduced
  outline. M8.S.6 stays unjudged, and its pairs were not counted again on these layouts.
- Release 1.4 is not yet signed off with ``--release``.
