.. ----------------------------------------------------------------------------
.. 10_closure_and_late_change.rst  Placement repair, late change, sign-off
.. ----------------------------------------------------------------------------

===============================================================
Run 10: placement repair, the reduced outline as a late change
===============================================================

1 Placed timing of the reset fanout
===================================

At placement the frozen RTL's worst clk path in the base outline was -56.5 ps (commit 64f80b3), from
g_link[1].u_reset.stage[1] to g_link[1].u_ingress_port.beat[0]. Its last net, from an AND3x1 to the flop's D
pin, carried 19.5 fF and a slew of 307 ps, under the kit's limit of 320 ps, so the placement stage's repair
left it alone and only the clock-tree stage's timing repair buffered it.

The net was short when repair saw it. Global placement had put the AND3x1 on the SRAM of link 4, 58 um from
its flop. The macro row from x = 88 to 156 um is SRAMs and pin channels only, with no rows, and 356 cells
stood on macros or their halos after global placement. Legalization then moved them to the nearest free rows,
below the macro row or in the column beside the route tables at x = 156.6 um, and the AND3x1 went 54 um east.
The net doubled to 110 um after repair had judged it, and no repair followed. Neither its fanout (one) nor a
don't-touch was the cause.

flow/place.tcl now legalizes first, repairs on the legal places and legalizes again. The repair also keeps
20% of slew and capacitance in hand, so that nets close to the 320 ps limit, a third of the clock period, get
buffers. The table below gives the placed figures of the base outline at the slow corner.

.. table:: Base outline at placement

   ===================================  ================  ================
   Figure                               Before (64f80b3)  After (904d4d9)
   ===================================  ================  ================
   clk WNS (ps)                         -56.5             -44.7
   clk TNS (ps)                         -110.9            -45.7
   failing clk endpoints                4                 2
   worst path                           reset to beat[0]  credit tracker,
                                                          logic
   slack at beat[0] of link 1 (ps)      -56.5             +443.2
   slew at beat[0] of link 1 (ps)       321               20
   HPWL (um)                            746,573           744,795
   ===================================  ================  ================

The largest displacement of the first legalization was still 94 um, and 166 cells stand in the column beside
the route tables, so the macro row's crowding is moved by legalization and not avoided. The worst placed path
is now a credit-tracker logic path (land_committed to below_cap, -44.7 ps), which the clock-tree stage's repair
closes. The routed base outline met setup at +63.2 ps by the flow, against +17.1 ps before.

2 The reduced outline as a late change
======================================

The reduced outline was first built as before, from the synthesized netlist, with the base outline's scan
order read in at stitching. Two things went wrong, and both are recorded here:

- The frozen check against the base layout failed on logic with 7,831 changes, such as "free_map[0] (its logic
  differs from remap17255.Y on)". The timing repair of both outlines rebuilds cones of logic (3,305 rebuilt
  cells in the base layout, 1,276 in the reduced one), so two runs from one netlist end with different
  logic.
- The base scan order did not suit the reduced placement. The 15 clk chains grew from 1.6 to 2.2 mm each to
  8.6 to 18.0 mm, and placed timing fell to -94.7 ps with 59 failing endpoints.

The reduced outline now starts from the base outline's routed netlist. The floorplan takes out every buffer
(9,646, clock trees and hold buffers included) and sets set_opt_config -keep_logic, so later repair may size
cells and add buffers but not rebuild logic, swap pins or drop inverters. The scan chains come with the
netlist, and placement goes on from the base places: 91,863 of 94,784 cells (the rest are taps) take their
base position, with the macro row and everything beside it moved down 7.776 um and the rows under it squeezed
by 0.8819. The frozen check then passed with no change in logic and none in pin order.

.. table:: Reduced outline, own netlist against the base layout's

   =======================================  ===================  ===================
   Figure                                   Own synthesis        Base layout's
                                            (first try)          netlist (458e47b)
   =======================================  ===================  ===================
   clk WNS at placement (ps)                -94.7                +60.8
   failing endpoints at placement           59                   0
   HPWL at placement (um)                   845,888              749,786
   frozen, logic                            7,831 changes        0 changes
   scan shift, base chain table             not run              all 16 chains pass
   routed setup, flow (ps)                  +12.1                +40.8
   routed hold FF, flow (ps)                +7.6                 +7.0
   logic rebuilt by repair (cells)          1,276 own            3,305, all the base
                                                                 layout's
   =======================================  ===================  ===================

3 Hold margin of the ECO stage
==============================

A timing-only sign-off run of the base outline after the placement fix passed, but read hold at FF as
+0.3 ps against the flow's +2.1 ps on the same wires. The ECO stage ran only on a miss, so it did nothing.
It now also runs when hold is within 5 ps, repairs to that margin and then repairs slew and capacitance,
since its first try with the margin left 10 slew and capacitance violations from 361 hold buffers. The base
outline's flow figure at FF went from +2.1 to +9.5 ps, with setup unchanged at +63.2 ps. The reduced outline
met the margin without the ECO (+7.0 ps).

4 Hand-off views
================

``make views`` writes GDS, routed netlist, LEF abstract, Liberty and SPEF at SS and FF, and the SDC of both
modes for each outline. ``make check-views`` times each Liberty view in a one-instance wrapper under the
hand-off constraints, compares every port's setup and hold slack with flat timing of the routed netlist and
its SPEF at that corner, and compares the LEF pins with the final DEF.

.. table:: View check, largest difference of wrapper against flat timing

   ==========  ======  =================  =================  ==================
   Outline     Corner  Setup (ps)         Hold (ps)          LEF pins
   ==========  ======  =================  =================  ==================
   base        SS      -2.87 (scan_in)    +3.05 (scan_in)    964 of 964 equal
   base        FF      -3.35 (scan_in)    +3.24 (scan_in)
   reduced     SS      -2.76 (scan_in)    +2.87 (scan_in)    964 of 964 equal
   reduced     FF      -3.33 (scan_in)    +3.21 (scan_in)
   ==========  ======  =================  =================  ==================

The tolerance is 5 ps. The scan inputs have the longest port wires, which the model holds as one lumped pin
load, and every other port agrees within 0.7 ps. Common-path pessimism removal is off in both timings, since
a Liberty cell can't carry it. The check was seen to fail on a fast view written with the slow libraries read
last (setup -314 ps, hold +264 ps on tx_data[9] at FF, about 900 ports beyond 5 ps) and on a LEF with
rx_data[0] moved by 0.432 um.

5 Whole sign-off
================

Both outlines were built from a clean checkout of commit 458e47b (``make views``, 8 threads), and the sign-off
command was run whole on each with ``--record``. The two builds of a second clean checkout gave the same final
DEF files byte for byte. The project's own checks ran on the same builds, as ``make signoff-outline`` with
the final layout (scan shift through every chain, four-state reset check, SLVT share and utilization, view
check) and ``make check-pins``, and passed, each with its failing case.

The reduced outline's first run, started two minutes after the base run, was stopped by the machine's memory
limit 9 minutes in, after its frozen check (the sign-off process held 13.7 GB). It was run again with 4 jobs
once the base run was past its power check, and finished.

.. code-block:: text

   base outline     SIGNOFF PASS sandbar_fe: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
                    faults, record (51 min)
   reduced outline  SIGNOFF PASS sandbar_fe-reduced: 29 passed; not applicable: antenna, rebuilt, levels,
                    faults, record (66 min, 4 jobs)

   PASS  frozen       2 of 2 items passed      logic 0 changes, pin_order 0 changes (reduced)
   PASS  goals        3 of 3 items passed      die_area_um2 52289 (at most 55042 and 52289) (reduced)
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed      28 of 30 caught, 19 of 20 in control logic
   PASS  coverage     3 of 3 items passed      lines 853 of 853, branches 308 of 308
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed      0 judged markers

.. table:: Main figures (sign-off's report)

   =============================  ==============  ==============
   Figure                         Base            Reduced
   =============================  ==============  ==============
   die (um)                       353.916 x       353.916 x
                                  155.520         147.744
   die area (um2)                 55,041          52,289
   standard cells, synthesis      87,961          87,961
   standard cells, placed         101,509         102,298
   cell area (um2)                14,867          14,809
   setup slack, func, SS (ps)     +68.3           +47.4
   hold slack, worst (ps)         +9.3 (FF)       +6.6 (FF)
   setup slack, shift, SS (ns)    +6.57           +6.56
   power, workload, TT (mW)       151.5           150.4
   wire length (um)               891,712         894,214
   =============================  ==============  ==============

The worst five setup paths at SS and hold paths at FF of each outline are given below, one for each endpoint.

.. table:: Worst setup paths at SS

   =======  ==========  ======  =====================  ====================================================
   Outline  Slack (ps)  Clock   Class                  Path
   =======  ==========  ======  =====================  ====================================================
   base     +68.3       clk     register to register   credit_tracker link 0 window_last[3] to outstanding[39]
   base     +69.7       clk     register to register   credit_tracker link 0 window_last[1] to outstanding[4]
   base     +71.9       clk     register to register   credit_tracker link 2 window_last[0] to outstanding[54]
   base     +75.8       clk     register to register   credit_tracker link 0 window_last[1] to outstanding[3]
   base     +76.1       clk     register to register   credit_tracker link 0 window_last[1] to outstanding[2]
   reduced  +47.4       clk     register to register   credit_tracker link 2 window_last[0] to outstanding[4]
   reduced  +49.7       clk     register to register   credit_tracker link 7 shift_strobe to outstanding[17]
   reduced  +54.5       clk     register to register   credit_tracker link 7 shift_strobe to outstanding[19]
   reduced  +55.7       clk     register to register   credit_tracker link 7 window_last[1] to outstanding[24]
   reduced  +59.6       clk     register to register   credit_tracker link 7 shift_strobe to outstanding[18]
   =======  ==========  ======  =====================  ====================================================

.. table:: Worst hold paths at FF

   =======  ==========  =======  =====================  ===================================================
   Outline  Slack (ps)  Clock    Class                  Path
   =======  ==========  =======  =====================  ===================================================
   base     +9.3        clk      register to register   credit_tracker link 11 size[0] to link 7 size[2]
   base     +9.5        clk      register to register   credit_tracker link 10 size[6] to size[5]
   base     +9.7        clk      register to register   csr_block window[27] to credit_tracker link 9
                                                        partial1[4]
   base     +10.0       clk      register to register   credit_tracker link 3 window_last[1] to
                                                        history_queue[0]
   base     +10.1       clk      register to register   credit_tracker link 8 shift_strobe to window_last[3]
   reduced  +6.6        axi_clk  port                   s_axi_awaddr[4] to axi_slave aw_address[2]
   reduced  +6.7        axi_clk  port                   s_axi_wdata[17] to axi_slave w_data[17]
   reduced  +7.6        axi_clk  port                   s_axi_wdata[18] to axi_slave w_data[18]
   reduced  +7.7        axi_clk  port                   s_axi_wdata[22] to axi_slave w_data[22]
   reduced  +8.5        clk      register to register   link 2 ingress report_bank[31] to link 3 cell buffer
                                                        sram_wdata[57]
   =======  ==========  =======  =====================  ===================================================

No macro path is among them. Before the ECO margin, the base outline's worst hold path at FF ran into the
write data of the lower route table (+0.3 ps).

.. table:: Clocks (sign-off's report)

   =========================================  ==============  ==============
   Figure                                     Base            Reduced
   =========================================  ==============  ==============
   clk, mean arrival at registers, SS (ps)    249.9           261.3
   clk, mean arrival at registers, FF (ps)    152.9           160.2
   axi_clk, mean arrival, SS (ps)             256.2           255.2
   axi_clk, mean arrival, FF (ps)             151.2           150.3
   clock skew, worst (ps)                     29.3            23.4
   port skew, clk at SS (ps)                  15.0            11.6
   port skew, axi_clk at SS (ps)              1.6             0.5
   clock slew at registers, TT (ps)           28.5            35.8
   =========================================  ==============  ==============

.. table:: Static IR drop (sign-off's report)

   ======  ======================================  ======================================
   Rail    Base                                    Reduced
   ======  ======================================  ======================================
   VDD     0.97% (6.77 mV), at a clk leaf buffer   1.00% (7.01 mV), at a clk leaf buffer
   VSS     0.68% (4.77 mV)                         0.44% (3.09 mV)
   ======  ======================================  ======================================

6 Notes
=======

- The SRAM views are typical only, so every path through a macro and the macros' power are estimates.
- The same three mutants survive in both outlines as in run 9.
- The deck ran on a sample of the die's windows, as the command does on a die of this size.
- No failing item had to be burned down in this run. The first timing-only run of the base outline showed the
  0.3 ps hold margin that section 3 deals with.
- The reduced outline's first sign-off run is the one stopped for memory. Running both outlines side by side
  with 6 jobs each no longer fits the machine once the frozen check is in, so ``make signoff`` runs them one
  after the other.
