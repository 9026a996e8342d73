.. ----------------------------------------------------------------------------
.. 17_release_1_4.rst  Three credit and reset faults mended, release 1.4
.. ----------------------------------------------------------------------------

=========================================================
Run 17: credit window, link total and reset access fixed
=========================================================

1 Faults
========

Three faults of release 1.2 were shown by tests at the block's ports. Each was mended where it arose, in one
change of the RTL, and both outlines were laid out again from it as release 1.4. Release 1.3, the metal-only
LINK_OFF change of the release 1.2 layouts (run 16), is not part of it.

.. table:: Faults of release 1.2 and their mends

   ======================================  ==========================================  ==========================================
   Fault                                   Cause                                       Mend
   ======================================  ==========================================  ==========================================
   One flow per link lost one cell time    The window was counted back from the        The window is counted for the first
   in 16 at W = 6 and QUEUE_CAP 15, at 8   cycle in which the link selector first      request step that uses the report. A
   of the 16 phase relations between the   uses a report, but the matcher samples      report taken from the matcher's snapshot
   two elements' cell times                the counts three cycles before its          to the end of the cell time counts one
                                           request step. A report applied after the    history entry fewer (interface, section
                                           sample reached the next request step with   6.2)
                                           one send more than the window
   Cells with DQUEUE 12 to 15 overran the  A send toward a queue above 11 left         committed is the cells queued plus a link
   downstream buffer                       queued and entered no count, so committed   total of every cell sent, which a report
                                           and the matcher's sum lost the cell at its  sets to the smaller of its value and the
                                           send                                        reported occupancies plus the window's
                                                                                       sends
   An AXI access right after a short       awready and arready are registers, so they  The slave marks a new reset at the first
   clk-domain reset got SLVERR             stayed high up to two clk cycles after the  axi_clk edge that sees it. Only an
                                           reset reached the core, and an address      address held before that edge fails; a
                                           taken then was failed                       later one waits and is done after the
                                                                                       reset
   ======================================  ==========================================  ==========================================

The window change shortens the link that each W covers by 6 cycles each way. Against a neighbor that selects
each cell 3 cycles after its beat 15, W covers a delay of up to 8W - 19 cycles, 29 cycles at W = 6. A
simulation outside the testbench with such a neighbor confirmed the bound at W = 3, 4 and 6: a queue at its
cap stayed within it at 5, 13 and 29 cycles, and overflowed at 6, 14 and 30 cycles at the worst phase
relations. A Sandbar-FE neighbor whose 12 ingress ports offer a cell at once selects the last one 11 cycles
later, so section 6.2 of the interface gives 8W - 25 cycles, 23 cycles at W = 6. No run of the project has
measured that bound.

The link total needs a 13th window count per link, for the sends of every queue, and the report's sum of
occupancies. The first layout summed the four partial sums and compared the result with committed in one
cycle and met setup at SS by 2.9 ps in the flow's report (path from ``partial0`` to ``land_lower``). The
partial sums now come from the report in its own cycle, and the comparison reads registers a cycle later, which
gave 24.9 ps with the window's history select to the outstanding counts as the worst path.

2 Tests
=======

Each fault has a test of the testbench that fails on release 1.2's RTL and passes on release 1.4's, in the
simulator and in Verilator alike. Three checks that were weaker than the specification were restored at the
same time: the circuit run held every neighbor at link delay 0 in one phase relation, the workload's neighbor
model never counted a cell toward a queue above 11, and the reset run raised its access four cycles after the
reset.

.. table:: Tests on release 1.2 and release 1.4 RTL

   =====================================  =========================================  ==========================
   Test                                   Release 1.2 RTL                            Release 1.4 RTL
   =====================================  =========================================  ==========================
   ``circuit``: one flow per link, every  worst round 11.312 cells per cell time,    12.000 in every round
   neighbor's cell time shifted by 0 to   126 link cell times without a cell in 3
   15 cycles, link delays 0 and 29        rounds of 96
   (and 8, 13, 21, 26) cycles
   ``credit_limit``: 44 cells toward      44 of 44 sent, neighbor holds 44 above     12 of 44 sent, neighbor
   DQUEUE 15, BUF_SIZE 12, a neighbor     BUF_SIZE 12                                holds 12
   that keeps them
   ``workload``: a quarter of the cells   neighbor of tx 2 holds 49 cells, above     peak 46 of 48, 12.000
   toward DQUEUE 12 to 15, counted in     BUF_SIZE 48                                cells per cell time
   the neighbor's buffer, slow
   neighbors at the end
   ``reset_core``: INFO read and          6 of 8 answered SLVERR; the route-table    every access OKAY with its
   LINK_CFG write raised in cycle r       write answered SLVERR and written to       own data, the route entry
   after resets of 1 and 2 cycles on      neither copy                               written to both copies
   both axi_clk phases, and a
   route-table write taken in a 4-cycle
   reset
   =====================================  =========================================  ==========================

Sign-off's mutant check on the record runs (section 3) left four survivors. A window count inverted in its
gain at one link and downstream queue survived because the reports of the run happened not to meet it, so
the credit_limit run gained a check of every link and downstream queue (12 rounds at QUEUE_CAP 2 and W = 3,
3,218 cycles), which catches that mutant at all 144 pairs in the simulator, and sign-off's mutant check of the sources with
it (``make ci-signoff``) no longer lists it. The check came after the record commit. Two survivors change when an rx link's report bank loads (its clock gate held open, or its low half
loaded at beat 1 of every cell); the bank is read only in the cycle of report_valid, right after the loads
of beats 1 and 2 of the reporting cell, so no output changes, and all 12 runs pass unchanged on a copy with
either change on every link. The fourth, an SRAM read-capture enable, is the one of earlier releases (run 9).

The reference model follows the new rules, so the framing, cell_sync, registers and reset_axi runs also
flag release 1.2's RTL. Three checks of the credit_limit run follow the window counted for the request step:
committed after a report in the cell time of the last of eight sends, the occupancy at which a probe cell is
held, and the count after a send toward DQUEUE 13. The buffer_fill run, which failed in the simulator on
release 1.2's bench (a timed cell delayed by an idle report on rx 0), now sends no reports on rx 0.

3 Sign-off
==========

A clean checkout of commit dfa8c53 built both outlines and their views (``make views``, 8 threads, 16
minutes), with the final DEF digests 5e2c406be02c5c7e3fd1a1d4be1a3d49 (base) and
94816ceb7d025a9de5e549f314d5140e (reduced). Sign-off then ran with ``--record`` on each outline, the reduced
one started 52 minutes after the base one, and wrote the figures to runs/signoff.csv.

.. code-block:: text

   base outline     SIGNOFF PASS sandbar_fe: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
                    faults, record (75 min)
   reduced outline  SIGNOFF PASS sandbar_fe-reduced: 29 passed, frozen included; not applicable: antenna,
                    rebuilt, levels, faults, record (71 min)

   PASS  mutants  27 of 30 caught (all), 19 of 20 (control)    base
   PASS  rtl      450 of 450 outputs, 3529 of 4185 registers' next states proved; 0 differences in 64
                  random runs of 20000 cycles                  base
   PASS  goals    power_mw 139.41 (at most 144), synth_cells 72480 (at most 80000), cell_area_um2 13163
                  (at most 14600)                              base

The table below gives the main figures against release 1.2 (run 14).

.. table:: Release 1.2 and release 1.4, sign-off's figures

   ================================  ==================  ==================  ==================  ==================
   Figure                            1.2 base            1.4 base            1.2 reduced         1.4 reduced
   ================================  ==================  ==================  ==================  ==================
   setup slack, SS (ps)              +46.2               +39.3               +49.5               +34.9
   hold slack, FF (ps)               +9.9                +9.4                +9.8                +10.0
   scan shift setup, SS (ns)         +6.51               +6.51               +6.54               +6.51
   power, TT (mW)                    139.5               139.4               139.3               139.7
   static IR drop, VDD / VSS (%)     0.66 / 0.52         1.28 / 0.43         0.79 / 0.59         1.22 / 0.58
   port skew (ps)                    12                  10                  18                  14
   standard-cell area (um2)          13,168              13,163              13,283              13,241
   cells at synthesis                72,756              72,480              same                same
   wire length (um)                  839,907             854,884             854,195             859,672
   ================================  ==================  ==================  ==================  ==================

The worst setup path of the base outline runs from a credit tracker's window_last through the history select
into an outstanding count. The VDD drop rose to 1.28% at a buffer near the north edge, within the 3% rail
limit and the block's allocation of 2%. The project's own checks passed on the same layouts, each also seen to
fail on its bad case.

.. table:: Own checks of the record layouts

   ====================================  ===================================  ===================================
   Check                                 Base                                 Reduced
   ====================================  ===================================  ===================================
   reset values and stored polarity      19,477 registers shown               same
   scan shift, routed netlist            16 chains pass, 19,392 flops, 75     same
                                         spare flops off the chains
   four-state reset, RTL and netlist     433 cycles, control outputs known    same
   SLVT share, routed                    9.2%                                 9.4%
   view check, SS and FF                 within 4.5 ps, 0 beyond 5 ps; 964    within 3.9 ps, 0 beyond 5 ps; 964
                                         pins equal; shift: 0 registers       pins equal; shift: 0 registers
                                         without a clock                      without a clock
   eqcheck, synthesized against RTL      equivalent (exit 0)                  equivalent (exit 0)
   eqcheck, final against synthesized    equivalent (exit 0), register by     equivalent (exit 0), register by
                                         register                             register
   register block against its 1.1 text   equivalent (exit 0)                  same RTL
   retimed list                          6,205 registers in 21 modules,       same
                                         matches the committed list
   pin comparison                        south, east and west identical,      \-
                                         north in order
   spare comparison                      900 spare cells, the same in both,   within 32.3 um of a cluster
                                         within 33.4 um of a cluster
   ====================================  ===================================  ===================================

The ``--release`` runs of both outlines, at the commit that holds these figures, are still to be made.

4 Not done
==========

- The circuit run covers each of the 16 cell-time shifts at link delays of 0 and 29 cycles, and four more
  delays on one link each, not every pair of shift and delay.
- The neighbor model places a cell toward DQUEUE 12 to 15 in its queue ``DEST`` mod 12 and moves a cell that
  finds its queue at 15 to the next queue with room. A Sandbar-FE neighbor decides by its own route table
  and discards such a cell instead. The link total bounds the neighbor's buffer, not any one of its queues.
- The reference model still allows the send of a cell time to be counted or not at its own request step,
  although the interface now fixes that cycle.
- Release 1.3 (LINK_OFF) is built on the release 1.2 layouts and is not carried into release 1.4. Its
  testbench patch does not apply to the new testbench.
