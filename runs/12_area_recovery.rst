.. ----------------------------------------------------------------------------
.. 12_area_recovery.rst  Register polarity, macro row placement, release 1.1
.. ----------------------------------------------------------------------------

==============================================================
Run 12: inverters behind register outputs, macro row placement
==============================================================

1 Inverters behind register outputs
===================================

Every flop of the kit, the scan twins included, has an inverted output only (DFFHQN, SDFH). The release 1.0
netlist held 87,961 standard cells, of them 19,440 flops and 22,031 inverters, and 13,919 inverters read a
flop's QN directly. For 4,930 of these the inverter was the QN net's only reader. The register record of that
synthesis gives every register as kept with an inverted QN, so every register stored its RTL value.

Synthesis runs of the release 1.0 RTL and constraints, each changing one setting, gave the causes below.
Synthesis takes 20 s at medium effort and 2 min at maximum, so each was read in full (register record, cell
counts, and the readers of each inverter behind a flop).

.. table:: Synthesis runs of the release 1.0 sources

   =================================================  ============  ==========  ============  ================
   Settings                                           Cells         Area (um2)  Inverters     Registers that
                                                                                behind flops  store the
                                                                                              complement
   =================================================  ============  ==========  ============  ================
   release 1.0: policy keep, set_keep_registers,      87,961        12,239.3    13,919        0
   -same_polarity
   the same without -same_polarity                    87,961        12,239.3    13,919        0
   policy keep alone                                  86,221        12,081.7    13,764        0
   policy free, set_keep_registers                    84,949        12,032.2    12,438        0
   policy free, -block                                85,342        12,083.2    12,541        0
   policy free                                        84,571        12,026.6    10,650        6,869
   policy free, effort max, goal area                 80,332        11,755.4    10,973        6,350
   the same, reset stages and strobes kept apart      82,647        11,899.4    not counted   not counted
   (set_dont_touch)
   policy free, effort max, goal area, inverting      77,666        10,490.0    5,335         6,085
   narrow gates free (release 1.1)
   =================================================  ============  ==========  ============  ================

The classes and their causes are these:

- Same-polarity storage. The register policy keep, set_keep_registers and -same_polarity each hold every
  register at its RTL value on their own: dropping any one of them left all 19,440 registers storing it.
  set_keep_registers keeps each register's output as a net of its own value, and the keep policy pairs each
  register with the RTL by name and value. Only the policy free, with neither of the other two, lets
  synthesis store the complement where that saves a gate. That folded the inverter into the logic ahead of
  6,869 registers at medium effort.
- Readers that cannot take in the inversion. Most registers are read by the multiplexing AO gates (AO32,
  AO332, AO222) of the buffers, queues and counters. The kit's list bars every narrow (xp) cell, and the
  inverting forms of these gates (AOI32, AOI332, OAI22 and the rest) exist only in narrow sizes, so with the
  list a reader could not take in a QN and an inverter stayed in front of it: 10,973 at maximum effort. With
  the inverting NAND, NOR, AOI and OAI gates free in every size, 5,335 remain. The layout's repair steps
  still keep to the kit's list, and section 3 shows that the routed layout is clean with these gates.
- Kept names. Names cost nothing here: under the policy free every register keeps its RTL name, and the
  register record pairs it with its cell. Synthesis does join registers that are equal from reset on: 25
  bits of the clk domain's reset pipes into three, the per-link cell-time strobes of the credit tracker (45
  copies into three), and six slot registers of the link selector into their twins. Keeping them apart with set_dont_touch gave each copy a copy of its logic too (2,315 cells
  more), so they are joined. Timing closed with them joined.
- Scan twins. The scan flops (SDFH) have QN only and no set or reset, so the Q-output flop DFFHQx4 stays
  barred. This is why the inversion exists at all, and it is not changed.

Of the 5,335 inverters that remain behind flops, 4,742 stand on QN nets that logic also reads directly, so
the register's value is needed in both polarities (counters, comparators, adders). 443 drive output ports
(the tx buses and the AXI read channel): synthesis kept these registers at their RTL value in every run, and
the inverter is the port's driver. 126 drive one to twelve gates each on timing paths, and 24 drive SRAM
pins. eqcheck proves the netlist equal to the RTL (exit 0, registers free), on the synthesized netlist and
on the final one of the base outline.

The synthesis goal of at most 80,000 cells was missed by the first two well-founded attempts (84,571 and
80,332 cells) and met by the third (77,666).

2 Macro row placement
=====================

Release 1.0 left 344 cells over the macros and in their pin channels after global placement, and
legalization moved them up to 94 um. The global placer takes macros and blockages only as density: hard
blockages over the macro row left 350 cells there, soft ones 354, a lower overflow target 229, and a region
of several boxes holds its cells only to its bounding box (133 cells between two boxes). A group held to a
region of one box stays inside it. flow/place.tcl therefore cuts the free rows into single-box regions, one
under the macro row and one for each free stretch of it, puts each cell into the nearest, places once more
without buffering, and removes the regions before legalization. The table gives the figures on the release
1.0 netlist (same seed and 8 threads) and on the new one.

.. table:: Cells on the macro row and legalization moves

   ===================================  ============  ============  ============  ============
   Figure                               1.0 base      1.0 base,     1.1 base      1.1 reduced
                                                      fixed
   ===================================  ============  ============  ============  ============
   cells off rows after global          344           69            59            71
   legalization move, max (um)          94.0          1.7           1.3           18.1
   legalization move, mean (um)         0.29          0.18          0.18          0.18
   final move, max (um)                 104.8         55.2          58.2          32.7
   HPWL (um)                            744,795       733,359       699,080       702,309
   ===================================  ============  ============  ============  ============

The cells left off rows lie in the tap halo under the macros, within 1.3 um of a row. The largest final moves
are tie cells that repair pulls to the route tables' pins. The reduced outline's 18.1 um are tie cells that
the placer stacked in the corner of the gap beside the route tables. Release 1.0's reduced outline moved
cells up to 97.2 um. On the release 1.0 netlist the placed clk TNS was -501.8 ps against -45.7 ps, one
unbuffered net of the credit tracker that the second pass may not buffer; two more seeds gave +0.9 and
+3.8 ps with no failing endpoint, and the clock-tree stage met setup on all three. The placement stage also
takes THREADS now, as the others do.

3 Layout and sign-off
=====================

A clean checkout of commit 60d1ffc built both outlines at 8 threads, and ``make signoff
SIGNOFF_FLAGS="--record -j 8"`` ran the project's own checks and the whole sign-off of each outline. The
base outline passed. The reduced outline failed one check, and its run was stopped:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 608 s
           fail slew/func/SS: 1 pins over; worst hold16356/Y 0.325 ns (at most 0.32)

The ECO stage of the reduced outline had repaired hold with delay cells (HB1xp67), and it read 302.5 ps on that
net, under the limit. Seven outputs of such hold buffers lay within 10% of the limit, none in the base
outline, whose worst slew keeps 14.9% of its limit. The ECO stage now counts a worst slew within 10% of its
limit as a miss, repairs with that margin, and after routing the touched nets judges them again on their
extracted wires, since the new hold buffers had none in the first round. A second round then repaired 8 nets,
and the reduced outline's worst slew keeps 9.2% of the limit by the flow. The base outline's final DEF is the
same file as before (same digest), so its run stands, and a clean checkout of commit 9228ee2 judged the
reduced outline again, with the pin comparison.

.. code-block:: text

   base outline     SIGNOFF PASS sandbar_fe: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
                    faults, record                                          (commit 60d1ffc)
   reduced outline  SIGNOFF PASS sandbar_fe-reduced: 29 passed; not applicable: antenna, rebuilt,
                    levels, faults, record                                         (commit 9228ee2)

   PASS  rtl     7 of 7 items passed          (base; 3,036 of 16,317 compare points on random cycles)
   PASS  goals   4 of 4 items passed          (base; synth_cells 77,666, cell_area_um2 13,386)

The rtl check first failed on the base outline, without the retimed list: 17,012 of 18,604 registers' next
states differed from the RTL, since it pairs registers by name and value. The modules that hold registers
storing the complement are listed under [[retimed]], and eqcheck proves the final netlist of each outline
equal to the RTL (``make eqcheck-final``, part of ``make signoff``). The table compares both outlines with
release 1.0 (runs 10 and 11). Figures are sign-off's unless the row names the flow or an own check.

.. table:: Release 1.0 and this run

   ===================================  ============  ============  ============  ============
   Figure                               1.0 base      1.1 base      1.0 reduced   1.1 reduced
   ===================================  ============  ============  ============  ============
   standard cells at synthesis          87,961        77,666        same netlist  same netlist
   inverters, all (synthesis)           22,031        9,522
   inverters behind flops (synthesis)   13,919        5,335
   flops                                19,440        19,364
   cell area at synthesis (um2)         12,239.3      10,490.0
   cell area routed (um2)               14,867.2      13,385.9      14,808.8      13,581.3
   cells placed and routed              101,509       93,633        102,298       96,148
   hold buffers, final (count, um2)     4,375, 278.6  4,098, 258.2  4,012, 257.3  4,953, 310.2
   utilization placed (flow)            42.1%         37.7%         47.0%         42.5%
   utilization routed (flow)            44.3%         39.9%         48.5%         44.5%
   setup slack SS (ps)                  +68.3         +36.4         +47.4         +46.2
   hold slack FF (ps)                   +9.3          +5.9          +6.6          +8.2
   power at TT, workload (mW)           151.5         149.7         150.4         151.4
   wire length (um)                     891,712       834,242       894,214       845,347
   SLVT share, routed (own check)       9.3%          9.8%          7.9%          9.2%
   static IR drop VDD, VSS              0.97%, 0.68%  0.76%, 0.50%  1.00%, 0.44%  1.33%, 0.45%
   largest legalization move (um)       94.0          1.3           97.2          18.1
   ===================================  ============  ============  ============  ============

Setup slack fell by 32 ps in the base outline. Sign-off's worst path runs from u_csr_block.window[21] through
the credit tracker's counter logic to outstanding[19] of link 7. The flow's worst path, to outstanding[19] of
link 3, holds narrow inverting gates (NAND4xp25, OAI321xp33, NOR3xp33) where release 1.0 had AO gates and
inverters. The cause of the lower slack was not analysed further. Both are met with the specification's
27 ps of uncertainty. The worst hold path at FF ends on an SRAM address pin (sram_addr[7] of link 7), whose
timing view is typical only. The routed layouts have no router violation, and sign-off's DRC finds none
beyond the stock blocks' rules with the narrow cells in place.

The own checks passed on both outlines with their failing cases: the reset values and stored polarities of
9,192 flops and 76 joined registers against the RTL and the shift through all 16 chains; the four-state reset
check (433 cycles, RTL and netlist); SLVT share; the view check (base within 3.9 ps on every port, 964 pins
equal; reduced within 3.4 ps, 964 pins equal); and the pin comparison of the final DEFs (816 south, 1 east and 1 west pins identical, 144 north pins in order).
eqcheck proved the final netlist of each outline equal to the RTL; that step has no failing case of its own.

4 Hold
======

After the clock tree the base outline's worst hold slack at FF was -3.0 ps on 8 endpoints, against -18.7 ps on
77 endpoints in release 1.0, with 2,525 hold buffers (164.9 um2) against 2,428 (162.5 um2). Without the
inverter many register-to-register paths are one gate shorter, yet fewer endpoints missed hold after the tree,
and the routed layout holds 277 hold buffers fewer than release 1.0. The cause was not analysed. The ECO stage keeps its margin of
5 ps, and sign-off read +5.9 ps at FF, against the 8 ps of hold uncertainty that the constraints already hold
back. The reduced outline builds its hold buffers anew from the base netlist without buffers: 2,653 after the
tree (174.1 um2), against 2,312 in release 1.0, and 4,953 (310.2 um2) at the end.

5 What failed or was not checked
================================

- The SRAM views are typical only, so paths through the SRAMs, the macros' power and the IR drop near them
  are estimates, as in release 1.0.
- The rtl check proves 13,281 of 16,317 compare points. The other 3,036 rest on its random cycles, and 146
  SRAM inputs behind the listed modules never changed there (write data of the queue descriptors, among
  others). eqcheck's proof of the whole netlist covers them.
- The 10,172 flops without a reset are not checked for stored polarity after reset; the shift checks cover
  every flop.
- The placement of the release 1.0 netlist was rerun with the new script on three seeds, and the clock-tree
  stage met setup on each. Only the new netlist was routed.
- The clock-tree stage's SLVT share rose from 7.3% to 10.8% on the release 1.0 netlist with the new
  placement, for a reason not found; it is 9.8% routed on the new one, against the limit of 32%.
