.. ----------------------------------------------------------------------------
.. 08_rtl_fixes_and_eco.rst  RTL fixes of run 6 and the routed ECO stage
.. ----------------------------------------------------------------------------

===========================================
Run 8: RTL fixes and the routed ECO stage
===========================================

1 RTL changes
=============

The differences of run 6 and a second reading of the plan led to the changes below (merge commit 89375f0).
Each was checked in a short simulation outside the testbench before the testbench caught up with the
interface, and the original RTL failed each of those checks.

.. table:: RTL changes

   ==========================  ===================================================================================
   Change                      Cause and fix
   ==========================  ===================================================================================
   DQUEUE 12 to 15 at a        committed is rebuilt at a report from counts taken two cycles earlier, so a send
   report (credit_tracker)     toward a queue above 11 in those cycles was lost from it. Such a send is now taken
                               out one stage before landing, where the partial sums meet. Taking it out at landing
                               cost 3.8 ps on the landing path and was dropped.
   Post-reset window           The window counted W cell times on a strobe at pin phase 12, so reports in the last
   (credit_tracker)            four phases of its last cell time were used, and it followed W. It now counts a fixed
                               8 cell times, stepped in the cycle before a pin-phase-0 report reaches the tracker.
   One-cycle resets            The AXI slave already sees the clk-domain reset for four clk cycles. The counters'
   (csr_block)                 event register had no reset and kept the events of the reset cycle after a one-cycle
                               reset, so a counter could read 1 after it. It is now cleared with the counters.
   ==========================  ===================================================================================

The testbench, brought to the same interface with four new directed cases (merge commit 2fc1cd0), failed
two runs on that RTL. ``reset_axi`` hung after a one-cycle axi_rst_n during a route-table write: the slave's
readies are registers that clear only at the end of the reset's first cycle, so a master released from the
same reset handed over an address that the reset then dropped. The readies and valids are now also gated by
the reset (commit 4844166). ``reset_core`` raised a read as the reset pin rose after a one-cycle reset and
took its SLVERR as a fault; the read is now raised at r + 4, and the interface says that an address
accepted earlier may end with SLVERR (commit c680b2d). All twelve runs then passed in sign-off's bench check
(155 s), with 12.0 cells per cell time in the workload and in the circuit run.

The join of a cell during the grant of its queue's last cell, and the phase from which a granted cell's place
is free (11), were read in the queue manager and simulated at every phase; neither needed a change. The
interface was corrected to phase 11 (commit 378b58c).

2 Timing
========

The flow was run from synthesis on the merged RTL with 8 threads. At placement clk missed by 20.5 ps (TNS
-118.5 ps, 7 endpoints), within the 45 ps allowed there; the clock-tree stage repaired it to +18.6 ps.
After routing one scan input missed hold at FF by 0.5 ps: the route stage repairs hold on global-route
estimates, and detailed routing took 10.5 ps from that endpoint.

.. code-block:: text

   Startpoint: scan_in[1] (input port clocked by clk)
   Endpoint: g_link[2].u_cell_buffer.sram_wdata[80]$_DFF_P_
   Corner: fast                                   -0.52   slack (VIOLATED)

A new ECO stage (flow/eco.tcl, commit 995c7b4) extracts the routed wires, repairs where a check fails with
3 ps of hold margin, legalizes only the new cells and routes again only the nets whose pins changed (372
nets, one minute, no router violation).

.. table:: Before and after the ECO stage, base outline

   ======================  ==============  ==============
   Figure (flow's timing)  Routed          After ECO
   ======================  ==============  ==============
   setup WNS, SS           +16.6 ps        +16.6 ps
   hold WNS, SS            +15.5 ps        +24.7 ps
   hold WNS, FF            -0.5 ps (1)     +8.2 ps
   cells                   101,446         101,619
   router violations       0               0
   ======================  ==============  ==============

Sign-off's slack check on the ECO layout (``--only slack``, 12 min) passed all 36 items: setup +23.6 ps and
hold +7.2 ps. The reduced outline needed no repair at the ECO stage (setup +28.5 ps, hold +6.9 ps at FF).
