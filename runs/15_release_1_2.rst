.. ----------------------------------------------------------------------------
.. 15_release_1_2.rst  Release sign-off of both outlines, and the hold buffers
.. ----------------------------------------------------------------------------

==============================================
Run 15: release 1.2, and where hold cells sit
==============================================

1 Run
=====

Release 1.2 is commit c42163f. A clean checkout of it built the views of both outlines from the sources
(``make views``, 8 threads, 11 minutes). The final DEF files have the digests of run 14 (base
ab1c3a2528a3bec4b000691fb368c746, reduced 4ed047a9c1bfca4c14f50add242c5e8e), so the layouts are the ones that
run 14 signed off with ``--record``. Then, for each outline, the targets that ``make signoff`` runs for it
(``make signoff-outline OUTLINE=... CHECK_STAGE=7_final SIGNOFF_FLAGS="--release -j 4"``: the project's own
checks on the final layout, then the whole sign-off command with ``--release``) ran side by side, four jobs
each, the reduced one started ten minutes after the base one. Last came the pin and spare comparisons of the
two final DEFs (``make check-pins check-spares``). The release bars compared the figures with
runs/signoff.csv as run 14 recorded them.

2 Result
========

.. code-block:: text

   base outline     SIGNOFF PASS sandbar_fe: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
                    faults (97 min, four jobs, beside the reduced run)
   reduced outline  SIGNOFF PASS sandbar_fe-reduced: 30 passed; not applicable: antenna, rebuilt, levels,
                    faults (96 min, four jobs, beside the base run)

   PASS  record   19 of 19 items passed     the figures of run 14, within the release bars (each outline)
   PASS  goals    5 of 5 items passed       power_mw 139.5 (base), at most 144.0
   PASS  frozen   2 of 2 items passed       (reduced) logic and pin order of the base layout

Both reports (``report.json``) mark the run as a release and list no check as not run. The project's own
checks of the same builds passed, each with its failing case failing as it should:

.. table:: Own checks of the release builds

   ====================================  ===================================  ===================================
   Check                                 Base                                 Reduced
   ====================================  ===================================  ===================================
   reset values and stored polarity      19,440 registers shown               same
   scan shift, routed netlist            16 chains pass, 19,366 flops, 75     same
                                         spare flops off the chains
   four-state reset, RTL and netlist     433 cycles, control outputs known    same
   SLVT share, routed                    13.6%                                15.8%
   view check, SS and FF                 within 2.8 ps, 0 beyond 5 ps; 964    within 3.8 ps, 0 beyond 5 ps; 964
                                         pins equal; shift: 0 registers       pins equal; shift: 0 registers
                                         without a clock                      without a clock
   eqcheck, synthesized against RTL      equivalent (exit 0)                  equivalent (exit 0)
   eqcheck, final against synthesized    equivalent (exit 0), register by     equivalent (exit 0), register by
                                         register                             register
   register block against its 1.1 text   equivalent (exit 0)                  equivalent (exit 0)
   retimed list                          7,085 registers in 21 modules,       same
                                         matches the committed list
   pin comparison                        816 south, 1 east, 1 west            144 north in the same order
                                         identical in both outlines
   spare comparison                      900 spare cells, the same in both    same cells, within 31.2 um of a
                                         layouts, within 29.9 um of a         cluster
                                         cluster
   ====================================  ===================================  ===================================

Since the final DEF files equal those of run 14, the figures of release 1.2 are those of run 14
(runs/14_power_recovery.rst, section 8).

3 Where the hold cells sit
==========================

Run 14 counted 6,694 hold cells in the base layout of release 1.2 against 4,098 in release 1.1, and left the
cause open. ``scripts/hold_report.py`` (``make hold-report``) follows each chain of hold cells of a final
netlist to the pins that it feeds, and counts the hold cells on every scan hop, by whether the two flops of
the hop take their clock from the same branch (the same nearest clock gate, or both from the free tree) or
from different ones. Its failing case (``make hold-report-bad``, a hold cell that drives nothing) ends in
exit 1. On the final netlists of this run:

.. table:: Pins fed by hold cells (release 1.2, hold report)

   ==================================  ============  ============
   Pins fed by hold cells              Base          Reduced
   ==================================  ============  ============
   hold cells                          6,694         6,140
   flop scan inputs, behind a gate     1,695         1,819
   flop scan inputs, free tree         619           550
   flop data inputs, behind a gate     604           597
   flop data inputs, free tree         411           397
   SRAM inputs                         43            44
   other cells and ports               467           489
   ==================================  ============  ============

.. table:: Hold cells on scan hops (release 1.2, hold report)

   ==================================  ============  ============  ============
   Scan hops                           hops          hold cells    per hop
   ==================================  ============  ============  ============
   base, within one clock branch       11,967        217           0.02
   base, between clock branches        7,383         2,849         0.39
   reduced, within one clock branch    11,967        228           0.02
   reduced, between clock branches     7,383         2,731         0.37
   ==================================  ============  ============  ============

The scan chains are stitched by place (a serpentine through each strip), so 7,383 of the 19,350 hops join
flops of different clock branches. A gate adds its own delay and the tree builder balances gated branches
against free ones only roughly, so such a hop starts and ends at clock arrivals some ps apart and needs a hold
cell about every third hop; within one branch it needs one about every fiftieth. 2,849 of the base layout's
6,694 hold cells (43%) stand on those hops. In release 1.1 only 5,150 flops were behind a gate, so far fewer
hops crossed a branch.

4 Scan order by clock branch (an option, not in release 1.2)
============================================================

The stitcher now takes ``SCAN_GROUP = branch`` (default ``location``, the order of release 1.2, which leaves
the layout unchanged: the base final DEF rebuilt at 8 threads with the option in the flow has the digest
ab1c3a2528a3bec4b000691fb368c746 of this run). With it, the flops behind one clock gate are one unit at their
centre in the serpentine, and the chain passes through each gate's flops in one run, each next flop the
nearest to the last.
The base outline, built from the same synthesis with this option, gave at the end of the flow:

.. table:: Base outline, scan order by place (release 1.2) and by clock branch (flow, 8 threads)

   ======================================  ===================  ===================
   Figure (flow's final report)            location (1.2)       branch
   ======================================  ===================  ===================
   scan hops between clock branches        7,383                1,815
   hold cells on those hops                2,849                718
   hold cells in all                       6,694                4,288
   flop scan inputs fed by hold cells      2,314                829
   cells placed and routed                 92,545               89,751
   buffers                                 14,762               11,876
   standard-cell area (um2)                13,167.9             13,028.5
   utilization                             39.3%                38.8%
   SLVT share                              13.6%                16.2%
   setup WNS at SS (flow)                  +34.4 ps             +26.9 ps
   hold WNS at FF (flow)                   +10.0 ps             +10.2 ps
   scan chain length, sum of 16 (um)       25,477               32,811
   ======================================  ===================  ===================

The order by branch takes 2,406 hold cells and 139 um2 of cell area out of the base layout, for chains 29%
longer. The flow's worst setup path at SS is in both layouts the same crossing from the core clock's reset pipe of
the register block to the AXI slave's ``rvalid`` (clk to axi_clk), whose slack follows the balance of the two
trees and which took one hold cell more in the new layout; in the flow's timing the 7.5 ps of setup lost lie
on that path, not on the chains. The SLVT share rose by 2.6 points for reasons not yet read from the repair logs.

The sign-off command then judged that layout in part (``signoff run signoff/sandbar_fe.toml --only
power,slack,clocks,electrical``, from a checkout of commit d87b1b6 whose build held this layout): SIGNOFF
PARTIAL with those 4 checks passed, not signed off.

.. code-block:: text

                              location (1.2, run 14)   branch (partial sign-off)
   power_mw at TT, workload   139.5                    138.9
   setup slack SS             +46.2 ps                 +37.3 ps
   hold slack FF              +9.9 ps                  +9.3 ps
   shift setup slack SS       6.51 ns                  6.49 ns

In sign-off the worst setup path of both layouts ends on an outstanding count of the credit tracker (from
the register block's ``window`` in release 1.2, from the tracker's own ``window_last`` in the new layout),
not on the crossing that the flow reports; why it lost 8.9 ps was not read from the paths. Release 1.2
keeps the order by place. The option changes the chains and the test patterns, and the reduced outline would
follow it from the base layout.

5 What was not run
==================

- The layout with the scan order by branch was judged by the flow's figures and by four of sign-off's
  checks (power, slack, clocks, electrical). The other checks of sign-off, the scan shift, the four-state
  check and eqcheck have not run on it, and the reduced outline has not been built from it.
- The share of the hold cells of release 1.2 that serve hold in shift mode alone, as against the functional
  mode, was not separated: the hold report counts where the cells stand, not which mode needed them.
- The figures of release 1.2 were not measured again: the final DEF files equal those of run 14, whose
  record the release bars compared.
