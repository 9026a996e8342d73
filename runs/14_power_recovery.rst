.. ----------------------------------------------------------------------------
.. 14_power_recovery.rst  Clock gating, spare cells, release 1.2
.. ----------------------------------------------------------------------------

=====================================================
Run 14: clock gating, spare cells and release 1.2
=====================================================

1 Power of release 1.1
======================

Sign-off's power check of release 1.1 (run 13, base outline, TT, the bench's workload) gave 149.7 mW. Of this,
55.5 mW is the SRAM power that the specification's limits add for each macro (``macro_mw``), and the rest is
the per-instance power of the final netlist. ``scripts/gating_report.py`` traces the clock network of the
final netlist and sorts that power by class. The table below gives both.

.. table:: Power of release 1.1, base outline (sign-off's power check)

   ==================================  ==========  ===================================
   Part                                mW          Share of the instances' 94.2 mW
   ==================================  ==========  ===================================
   power_mw                            149.7
   internal                            77.1
   switching                           14.8
   leakage                             2.3
   clock (tree and gates)              10.0
   sequential                          23.2
   combinational                       7.1
   macro (with ``macro_mw``)           109.5
   flops (19,364)                      23.17       24.6%
   clock tree cells (920)              9.67        10.3%
   clock gates (89)                    0.34        0.4%
   SRAMs (17, without ``macro_mw``)    53.96       57.3%
   other logic                         7.09        7.5%
   ==================================  ==========  ===================================

The 89 clock gates of the RTL served 5,150 flops, and on the workload they removed 22.2% of all flop clock
edges. The other 14,214 flops took every edge. The SRAMs' clock pins draw 1.345 pJ an edge in their views
whatever ``ce`` is, which is 50 mW of the 54; their clocks stay ungated, because a saving there would be the
model's and not the design's.

A holding SDFHx1 takes 1.21 fJ of internal energy a cycle at TT, plus 0.23 fJ for its clock pin, so 1.44 fJ
(1.59 uW at 1.1 GHz). An ICGx1 takes 1.45 fJ a cycle with its enable low and 2.12 fJ with it high, its clock pin
included. A gate over N flops whose enable is low in a share p of the cycles therefore pays from
N = 1.47 / p - 0.47: 4 flops at p = 0.33, 8 at 0.17, 16 at 0.09 and 32 at 0.045.

2 Clock gating at synthesis
===========================

Synthesis infers clock gates on the kit's ICGx1 (RVT), the cell of the RTL's own gates, for banks of 4 to 32
flops that share an enable (``tools/synth.tcl``). Banks of fewer than 4 keep their multiplexer, since at 4
flops a gate pays only where its enable is low in a third of the cycles. Without an upper bound synthesis split
each enable over gates of at most 6 flops (1,045 gates for 5,642 flops); with 32 the same banks take about
half as many gates, so less clock load is always on. The runs below read the same constraints at maximum
effort.

.. table:: Synthesis runs

   ===========================================  ========  ==========  ============  ==============
   Settings                                     Cells     Area (um2)  Gates (RTL,   Flops behind
                                                                      inferred)     inferred gates
   ===========================================  ========  ==========  ============  ==============
   release 1.1, no inference                    77,666    10,490.0    89, 0         0
   min 4 bits                                   73,526    10,270.2    89, 1,045     5,642
   min 8 bits                                   75,242    10,314.1    89, 697       4,702
   min 4, max 32, counters gated in the RTL     72,756    10,136.5    162, 552      5,982
   min 8, max 32, counters gated in the RTL     73,918    10,179.9    162, 310      4,702
   ===========================================  ========  ==========  ============  ==============

The first two runs have the release 1.1 RTL. A layout of the first gave 143.6 mW at sign-off's power check
(base outline), and one of the fourth, the chosen settings, 139.0 mW.

Synthesis gated no register with a synchronous reset and an enable (message SEQ-011), and none of the
register block's 73 counters of 32 bits, although their enable is written in the RTL: synthesis builds an
enabled counter as the sum of count and enable, which leaves nothing to gate. The coverage report named them
as the largest ungated bank:

.. code-block:: text

   module                   flops    hand  inferred   other cover%
   u_csr_block               2880       0         0       0    0.0

Each counter now has a clock gate of the RTL's wrapper, opened by its event or by the reset (commit d3a9712).
``make rtl-proof`` proves the new text and the release 1.1 text of the register block each equal to one
netlist of the new text, register by register, with test_mode at 0 (both exit 0), and fails as it should on
counter gates that the reset does not open (exit 1). The locked testbench passes unchanged (bench 16 of 16),
and mutants and coverage pass again (section 8). No other module changed. The credit tracker's per-queue
counts and the queue lengths hold in most cycles too, but as 4- and 5-bit banks with a synchronous reset,
where a gate of their own would cost about what it saves.

3 Test mode
===========

Synthesis ties the test enable of each gate that it adds low. The floorplan stage (``flow/gate_test.tcl``)
wires it to test_mode, as the RTL's gates are, and fails on a test enable that neither test_mode nor a tie
cell drives:

.. code-block:: text

   gate_test: 552 clock gates rewired to test_mode, 0 tie cells removed, 714 clock gates in all

With test_mode high a gated register loads where the RTL holds, so eqcheck and sign-off's ``[[inserted]]``
entry hold test_mode at 0; with it free the placed netlist is not equivalent (exit 1). The scan runs cover
test_mode high.

eqcheck proves the synthesized netlist equal to the RTL with free registers and the hints of synthesis, and
each layout netlist equal to the synthesized one with registers paired by name. One job of the final netlist
against the RTL ended in exit 2 once layout copied clock gates (section 4): the search found no relation
between the registers in 13 minutes, while the same netlist with the copies joined to their originals proved
equal in under a minute. Both jobs end in exit 0 on the base and the reduced final netlists, and the layout
job ends in exit 1 on the final netlist with one gate's function changed (``make eqcheck-final-bad``).

4 Clock tree
============

After the first global placement a gate whose flops span more than 60 um is cut at the median of the longer
side until each part spans less or holds fewer than eight flops, and each part gets a copy of the gate at its
centre (``flow/gate_split.tcl``): 44 of 714 gates took 103 copies. 22 gates of 4 to 7 flops still span more,
up to 162 um, where a gate for each flop or two would cost more than the longer tree behind one. The copies
raised the routed setup slack at the slow corner from +14.3 to +52.4 ps by the flow, and cut the buffers from
15,662 to 13,789 and the clock tree buffers from 1,043 to 822.

The flow times each gate's enable against the gate's own clock arrival, and the worst at SS is +88.5 ps (base)
and +94.0 ps (reduced), by the clock report of the final stage (``build/OUTLINE/7_final_clocks.rpt``).

Eleven scan chains began at a flop behind a gate, and the Liberty view times such a flop's clock some ps later
than flat timing: the view check failed at scan_in[3] of the base outline (setup at FF 5.4 ps below flat
timing, against 5 ps). The stitcher now starts each chain at the first ungated flop in chain order, and the
worst difference at the ports is 2.8 ps.

Hold at the input ports came out 6.3 ps worse at sign-off than in the ECO stage on one layout (-0.4 ps against
+5.9 ps at FF): port budgets count from the register nearest the mean clock arrival, and sign-off, on its own
extraction, took another. The ECO stage now times input ports' hold with a budget 7 ps tighter, which repaired
13 endpoints.

5 Shift mode
============

The shift constraints held test_mode at 1 by case analysis, and an ICG whose test enable is held at 1 passes
no rising edge in OpenSTA, so OpenSTA-based timers left every register behind a gate without a clock in shift
mode. test_mode is now a static input with the shift input budget, and the view check counts the registers
without a clock under the hand-off shift SDC in OpenROAD, whose timer is the one that stops the edge.

.. table:: Registers without a clock under the shift constraints (OpenROAD, SS)

   ===========================  ==========  ========================  ========================
   Netlist                      Registers   test_mode held at 1       test_mode static
   ===========================  ==========  ========================  ========================
   release 1.1 final            19,381      5,150                     0
   release 1.2 final, base      19,458      12,892                    0
   ===========================  ==========  ========================  ========================

``make check-views-bad`` shows the check fail on the shift SDC with test_mode held at 1. The flow itself times
shift with the functional constraints and scan_en and test_mode free, as before.

6 Spare cells
=============

After the first global placement, 75 clusters on a grid of 18.6 um are placed in the gaps and fixed
(``flow/spares.tcl``). The mix serves the logic most likely to change: the link selector, credit tracker and
matcher are round-robin picks and count compares, and the register block's read path is a multiplexer.

.. table:: Spare cells of both outlines (``make check-spares``)

   ========================  =======  ==========
   Cell                      Count    Area (um2)
   ========================  =======  ==========
   NAND2xp5                  150      8.75
   NOR2xp67                  150      13.12
   AOI21xp5                  75       5.47
   OAI21xp5                  75       5.47
   INVx1                     75       3.28
   BUFx2                     75       5.47
   AO22x1 (multiplexer)      75       9.84
   SDFHx1                    75       27.34
   TIELOx1, TIEHIx1          150      6.56
   all                       900      85.29
   ========================  =======  ==========

The 750 gates and flops are 0.81% of the base outline's standard cells (0.97% with the ties), and no standard
cell lies more than 29.9 um from a cluster (31.2 um in the reduced outline). Inputs are tied, outputs open.
The flops take clk and no dont_touch, so that the tree reaches them; the rest carry dont_touch, set again in
the reduced floorplan ahead of buffer removal.
The stitcher, the chain table and the floorplan check leave the 75 spare flops off the chains by name and
count them, so that a metal change that takes one leaves the chain order as it is. The reduced outline keeps
the base's spares, moved as every other cell, and both final layouts carry the same 900 cells. Sign-off's
structure check passed with them and needed no entry.

7 Points from release 1.1
=========================

Retimed list. ``[[retimed]]`` listed whole modules. A list of the 6,152 registers of release 1.1 that store
the complement (the register record gives a QN of the same polarity as the RTL value for these), run
through the rtl check on the release 1.1 layout, failed where the module list passes:

.. table:: rtl check of release 1.1 with both lists

   ===============================  ============================  ============================
   Item                             Modules listed                Registers listed
   ===============================  ============================  ============================
   verdict                          PASS (5,154 s)                FAIL (2,538 s)
   outputs                          450 of 450 proved             450 of 450 proved
   registers' next states           59 of 1,270 proved            3,688 of 16,760 proved,
                                                                  11,653 differ, 1,419 undecided
   macro inputs                     83 of 1,947 proved            228 proved, 1,719 unmatched
   compare points                   3,132 proved, 3,075 on
                                    random cycles, of 6,207
   ===============================  ============================  ============================

Registers that store their RTL value were among those that differ, such as ``g_link[N].u_reset.stage[1]``,
whose input synthesis joined into another module's register of the other polarity. The cause in the check
was not established further, so whole modules stay listed. ``scripts/retimed_list.py`` now writes the list
from the register record, every module that holds such a register, and ``make retimed-list`` fails when the
committed list differs. The new netlist adds the crossbar (78 registers).

Final-netlist proof. ``make eqcheck-final-bad`` makes the NOR2 before s_axi_bvalid a NAND2 in a copy of the
final netlist and passes only on exit 1 (``NOT-EQUIVALENT``).

Setup slack. Release 1.1 lost 32 ps of setup, and its worst path held narrow inverting gates (NAND4xp25,
OAI321xp33, NOR3xp33) that synthesis chose from the freed narrow cells, while the layout's repair kept the
kit's list, which bars every narrow cell. Repair could neither widen nor replace them. The layout stages now
free the same gates (``flow/dont_use.tcl``). On the release 1.1 netlist this raised the routed setup slack at
SS from +19.8 to +31.1 ps and cut the cell area from 13,386 to 13,187 um2 (flow figures, same placement
script). Repair widened 9 NAND4 gates and used 5,000 more narrow inverting gates in place of wider ones.

8 Sign-off
==========

A clean checkout of commit 5a90ffa built both outlines at 8 threads, whose final DEFs have the same digests
as the working builds, and ``make signoff-outline SIGNOFF_FLAGS="--record -j 4"`` ran each outline's own
checks and the whole sign-off, the two side by side.

.. code-block:: text

   base outline     SIGNOFF PASS sandbar_fe: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
                    faults, record                                          (commit 5a90ffa)
   reduced outline  SIGNOFF PASS sandbar_fe-reduced: 29 passed; not applicable: antenna, rebuilt, levels,
                    faults, record                                          (commit 5a90ffa)

   PASS  goals   5 of 5 items passed     (base; power_mw 139.5 at most 144, synth_cells 72756,
                                          cell_area_um2 13168, die_area_um2 55041, throughput 12)
   PASS  frozen  2 of 2 items passed     (reduced; logic and pin order of the base layout)
   PASS  rtl     7 of 7 items passed     (each outline; 2,523 of 4,551 compare points on random cycles)

The own checks of the same run passed with their failing cases but one: ``eqcheck-final``, then a single job
of the final netlist against the RTL, ended in exit 2 on both outlines (section 3). The two-job proof that
replaced it (commit 8644e1b) ended in exit 0 in both jobs on the base and the reduced final netlists, which
have the same digests as those of this run, and its failing case in exit 1. The pin comparison and the spare
comparison of the final DEFs passed (816 south, 1 east and 1 west pins identical, 144 north pins in order; the
same 900 spare cells). The table compares both outlines with release 1.1 (run 12). Figures are sign-off's
unless the row names the flow, an own check or the gating report.

.. table:: Release 1.1 and 1.2

   ======================================  ============  ============  ============  ============
   Figure                                  1.1 base      1.2 base      1.1 reduced   1.2 reduced
   ======================================  ============  ============  ============  ============
   cells at synthesis                      77,666        72,756        same netlist  same netlist
   cell area at synthesis (um2)            10,490.0      10,136.5
   clock gates: RTL, inferred, copies      89, 0, 0      162, 552,     89, 0, 0      162, 552,
                                                         103                         103
   flops behind a gate (gating report)     5,150         12,892        5,150         12,892
                                           (26.6%)       (66.3%)       (26.6%)       (66.3%)
   clock edges removed on the workload     22.2%         60.2%         22.2%         60.2%
   power_mw at TT, workload                149.7         139.5         151.4         139.3
   internal, switching, leakage (mW)       77.1, 14.8,   68.2, 13.5,   78.6, 15.0,   67.9, 13.6,
                                           2.3           2.3           2.3           2.3
   clock, sequential, combinational (mW)   10.0, 23.2,   9.2, 13.9,    11.5, 23.2,   8.8, 13.9,
                                           7.1           6.9           7.2           7.2
   macro (mW)                              109.5         109.5         109.5         109.5
   clock tree buffers (gating report)      920           1,217         1,206         690
   insertion delay, mean at SS (flow, ps)  242.7         265.4         238.7         272.8
   clock arrival clk at SS (ps)            245.5         270.8         241.6         274.0
   clock skew (ps)                         31.6          31.4          20.3          34.7
   setup slack SS (ps)                     +36.4         +46.2         +46.2         +49.5
   hold slack FF (ps)                      +5.9          +9.9          +8.2          +9.8
   gate enable setup, SS (flow, ps)        not reported  +88.5         not reported  +94.0
   shift setup slack SS (ns)               6.59          6.51          6.56          6.54
   hold buffers, final (count, um2)        4,098, 258.2  6,694, 409.4  4,953, 310.2  6,140, 375.7
   cell area routed (um2)                  13,385.9      13,167.9      13,581.3      13,282.7
   cells placed and routed                 93,633        92,545        96,148        92,855
   utilization placed (flow)               37.7%         36.9%         42.5%         41.2%
   utilization routed (flow)               39.9%         39.3%         44.5%         43.5%
   wire length (um)                        834,242       839,907       845,347       854,195
   SLVT share, routed (own check)          9.8%          13.6%         9.2%          15.8%
   static IR drop VDD, VSS                 0.76%, 0.50%  0.66%, 0.52%  1.33%, 0.45%  0.79%, 0.59%
   spare cells (count, um2)                0             900, 85.3     0             900, 85.3
   largest legalization move (flow, um)    1.3           26.7          18.1          18.2
   ======================================  ============  ============  ============  ============

9 Registers left without a gate
===============================

Of the base outline's 19,441 flops, 12,892 stand behind a clock gate (66.3%). The rest are these classes:

- Data pipelines that load whenever a cell moves: the ingress data register, the cell buffer's bus, the
  crossbar and the egress tx registers (384 bits each, 1,536 in all). At the workload's load they take most
  edges, and several have a synchronous clear.
- Per-queue counts without an enable in the RTL and with a synchronous reset: the credit tracker's window and
  outstanding counts (1,296) and the queue lengths (576). Each would need a gate of its own for 4 or 5 flops.
- Other registers with a synchronous reset and an enable, which synthesis does not gate: configuration
  fields of the register block, the credit tracker's queue flags and history, the link selector's stages.
- The cell buffers' free maps (576), which change at every allocation and release.
- The register block's read pipeline (``link_count``, 192), loaded in every cycle.
- Reset pipes, synchronizers and the 75 spare flops.

10 What failed or was not checked
=================================

- The --release run of the release commit was not run in this session: the record run ended at 07:50,
  and a release run takes about two hours. Release 1.2 is therefore signed off with ``--record`` (this run)
  and not yet with ``--release``.
- The first form of ``eqcheck-final`` ended in exit 2 in the record run (section 3); the two-job proof
  passed on the same final netlists afterwards, outside the sign-off run.
- The hold buffers grew from 4,098 to 6,694 in the base outline (258 to 409 um2). The cause was not
  analysed; the routed cell area still fell by 218 um2.
- The SRAM views are typical only, so paths through the SRAMs, the macros' power and the IR drop near them
  are estimates. The SRAMs' clocks stay ungated.
- The rtl check leaves 2,523 of 4,551 compare points to its random cycles behind the retimed modules;
  eqcheck proves the whole netlist through the synthesized one.
- The setup figures of section 7 on the release 1.1 netlist are the flow's; sign-off did not time that
  layout.
- 22 gates of 4 to 7 flops still span more than 60 um; 20 inferred gates pass more than 90% of the clock
  edges on the workload (138 flops), where the gate costs more than it saves.
- The shift clock count runs at SS, without parasitics.
- The mutant draw is the release 1.1 one with the register block's new lines: 93.3% over all modules and
  95% in control logic, the same three survivors as in run 9.
- The spare flops are on no chain, so no test pattern reaches them.
