.. ----------------------------------------------------------------------------
.. design_review.rst  Findings of the plan review and their tests
.. ----------------------------------------------------------------------------

========================
Sandbar-FE design review
========================

1 Findings
==========

The plan was reviewed against the requirements before design work began, by reviewers who had no part in it.
Each finding came with a failing case, and the plan was changed for each. The findings are listed below
with the testbench run that covers each. The runs are selected by ``+test=NAME`` on the top-level testbench,
tb/sandbar_fe_tb.sv, and their results are kept in the run records.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 36 8 33 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A link carries one flow into a downstream queue that drains a cell per cell time and reports every 8
       cell times. Adding every cell sent since the previous report holds outstanding 8 above the occupancy, so
       the link sends 7 or 8 cells per 8 cell times (88 to 94% of line rate).
     - high
     - A report adds only the cells sent in the last W cell times, from a send history per egress link. W is a
       register per link, 1 to 8, reset to 6.
     - ``circuit`` run, in which each ingress sends to one egress and one downstream queue at full load and
       every link must carry one cell per cell time
   * - R2
     - With ``BUFFER_CELLS`` = 48 and the buffer size register reset to 64, a neighbor sends 15 + 15 + 15 + 15
       + 4 cells toward four blocked queues. Cells 49 to 64 find no free slot and are lost or overwrite live
       slots.
     - high
     - BUF_SIZE resets to ``BUFFER_CELLS``, every element uses the same ``BUFFER_CELLS``, a data cell that finds
       the free list empty is discarded at beat 0 and counted, and idle cells take no slot.
     - ``buffer_fill`` run, which fills a buffer to ``BUFFER_CELLS`` through blocked downstream queues,
       checks that no cell is lost or overwritten, and counts the cells that find the free list empty
   * - R3
     - An output-stage egress feeds a traffic manager, which sends no reports. After 15 cells outstanding
       stays at 15 and the egress never sends again, so the queues behind it back up through the fabric.
     - medium
     - A credit-enable bit per egress link, reset to enabled. When it is clear the link is never held for
       credit and is not charged.
     - ``circuit`` run, in which one egress has credit disabled and its far end sends no reports, and it
       must still carry one cell per cell time
   * - R4
     - The downstream neighbor holds 64 cells from this link and is not reset. rst_n pulses, outstanding
       returns to 0, and about six cells are sent into the full buffer before the first report arrives.
     - high
     - A reset of the clk domain sets a no-credit flag per egress link. The link counts as full and makes no
       request until its first report, which sets outstanding to the reported occupancy.
     - ``reset_core`` run, a clk-domain reset in mid-traffic with every downstream buffer full, in which
       the reference model fails any cell sent while the no-credit flag is set
   * - R5
     - A dequeue read at phase 9 and a request step at phase 0 let a one-cell queue at outstanding 14 be
       granted in T and again in T+1. A stale slot is sent and freed twice, and outstanding reaches 16.
     - high
     - Dequeue reads for cells granted in T-1 start in phases 0 to 3 of T, and every update is applied
       before the request step, which is at phase 5 or later.
     - ``credit_limit`` run, with single-cell queues at the credit limit, in which the reference model fails
       a cell sent twice or without credit and the downstream model fails a queue above QUEUE_CAP
   * - R6
     - A route table read is handed to the clk domain and the AXI domain is reset for two cycles. A counter
       read accepted in the first cycle after gets the route word as its data, or hangs.
     - medium
     - After its own reset the AXI slave holds awready and arready low until the clk domain shows no access
       in progress, and it discards earlier completions.
     - ``reset_axi`` run, which resets the AXI domain during a route table access and checks the data of a
       counter read in the first cycle after the reset
   * - R7
     - A report at the pins two cycles before the request step reaches outstanding too late for it, and is
       first used 18 or more cycles later. A check that holds every match to t+6 fails on 2 of 16 phases.
     - medium
     - The six-cycle rule binds link selections. The matcher uses a report from its first request step at or
       after t+6.
     - ``report_timing`` run, which checks both rules with a report at every phase of the cell time

2 Later findings
================

The protocol models of the credit link and the matcher pipeline, and the first testbench runs, found the
cases below after the plan was fixed. Each changed the interface specification, and each counterexample is a
testbench case.

.. list-table:: Later findings
   :header-rows: 1
   :widths: 5 36 8 33 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Cells sent just before a clk-domain reset are still on the link when the neighbor takes its snapshot.
       The first report after the reset misses them, and the link overruns the downstream queue.
     - high
     - Reports of the first 8 cell times after the reset are dropped; the first report after that window
       clears the no-credit flag.
     - ``reset_core`` run; model run ``link_first_report``
   * - M2
     - With W longer than the round trip, a report adds cells that the snapshot already counted and raises
       outstanding above the cap between the request step and the send.
     - medium
     - A report keeps the smaller of the present count and occupancy plus recent sends.
     - ``credit_limit`` and ``circuit`` runs; model runs ``link_report_raises``, ``match_report_raises``
   * - M3
     - A no-credit flag that also held a link with credit off would stop a link facing a traffic manager for
       good after a reset.
     - medium
     - The flag holds a link only while CREDIT_EN is set.
     - ``circuit`` run (a link with credit off); model run ``link_flag_when_disabled``
   * - M4
     - An enqueue write between a buffer's dequeue read and the update phase reads a stale next pointer, and
       the enqueued cell is lost.
     - high
     - Descriptor writes drain before the dequeue reads of the next cell time, with an assertion on every
       read that meets a pending write.
     - RTL assertion in the queue manager, active in every run; model run ``match_enqueue_early``
   * - M5
     - Counting the credit window back from the report's arrival rather than its first use holds a one-flow
       link once per report period when its reports arrive in phase 15.
     - medium
     - The window is counted for the matcher's first request step that uses the report (finding S3).
     - ``circuit`` run, with reports in every phase and timed neighbors at every cell-time shift
   * - M6
     - A cell_sync_in pulse in phase 12 to 14 arrives after the block has committed to the next cell time.
     - low
     - That cell time also runs before the wait; the specification says so.
     - ``cell_sync`` run
   * - M7
     - A send toward DQUEUE 12 to 15 in the two cycles before a report lands stays in committed until the
       next report, so selections see the link fuller than it is.
     - medium
     - Such a send moves the cell into the link total, which a report sets, so committed is the cells
       queued plus the total in every cycle and the cell stays counted against BUF_SIZE.
     - ``credit_limit`` run, a report at every phase around such a send, and 44 cells toward DQUEUE 15 with
       BUF_SIZE 12
   * - M8
     - The interface freed a granted cell's place in its queue for selections from phase 10, the design
       from phase 11.
     - low
     - The interface was corrected to phase 11, where the design already was.
     - ``credit_limit`` run, selections at phases 10 (dropped) and 11 (placed)
   * - M9
     - The post-reset window ended at pin phase 12 of its last cell time, so a report in the last four
       phases of the window was used.
     - medium
     - The window counts a fixed 8 cell times, stepped in the cycle before a pin-phase-0 report reaches the
       tracker (finding S1).
     - ``reset_core`` and ``cell_sync`` runs

3 Second review
===============

A second reading of the plan against the requirements, with nothing run, gave the four cases below. Each was
turned into a directed testbench case and run on the design as it stood. The outcome column says what the
run showed and what changed.

.. list-table:: Second review
   :header-rows: 1
   :widths: 5 36 8 33 18

   * - Finding
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - S1
     - Downstream queue q on link e is blocked with 10 cells, and 5 more that this block sent are still on the
       link. A short clk reset clears the send history, and the next report, taken before those 5 arrived,
       reads 10. Taken at once it would let 5 more cells in, above the queue cap.
     - high
     - Fixed. Reports whose beat 2 reaches the pins in the first 8 cell times after the reset are discarded.
       The window is fixed at 8, the longest round trip that the credit window covers, because W returns to
       its reset value with the reset. The earlier window of W cell times also ended four phases early.
     - ``reset_flight`` run: a neighbor queue of 10 cells with 5 more on links of 6 to 8 cell times' delay,
       resets of 1, 2 and 4 cycles; the neighbor fails any queue above QUEUE_CAP (the earlier RTL reached 16)
   * - S2
     - Queue (0,5) holds only cell A, which is granted. B joins the same queue while A's descriptor is read
       for its next pointer, so B's link is written too late and is lost, and a stale slot is sent.
     - high
     - Already handled. The length falls at the grant, a cell granted alone is dequeued without a descriptor
       read, and a cell that joins an emptied queue becomes its head without a write. The interface now says
       that a cell may join in any cycle.
     - ``queue_join`` run: B joins in each of 16 phases around A's grant, A and B must leave in order, and
       the filled buffer then refuses exactly one cell, so a slot freed twice shows
   * - S3
     - Each link feeds one downstream queue at full rate with W = 6. If the neighbor's snapshot reads 2 for
       the cells that it has queued but not yet sent, outstanding reaches the cap of 15 once per report
       period and the link loses one cell time in eight.
     - medium
     - Fixed in release 1.4. A granted cell leaves its queue in phase 9 of its grant's cell time, before the
       snapshot at phase 0 of the next one, so the snapshot shows at most one cell of a flow, and the window
       is counted for the first request step that uses the report. One flow keeps one cell per cell time at
       every phase relation between the two cell times.
     - ``circuit`` run: one flow per link against neighbors that keep this interface's timing, with their
       cell times shifted by each of 0 to 15 cycles at link delays of 0 and 29 cycles and four more delays,
       96 cell times a round; every link must carry one cell per cell time
   * - S4
     - rst_n is low for one cycle of clk between two edges of axi_clk while an AXI access is in progress.
       The AXI slave never sees the reset and waits for a completion that never comes, or completes with
       OKAY where SLVERR is due.
     - medium
     - Already handled for the slave, which sees the clk-domain reset for four clk cycles. Short resets
       showed two faults, both fixed: the counters' event register kept the events of the reset cycle, and
       after a one-cycle axi_clk-domain reset the slave's readies stayed high for one cycle, so an address
       taken then was dropped and the bus hung. Release 1.4 holds an address taken after the rising edge
       of clk that ends the first cycle with rst_n low, and performs it after the reset.
     - ``reset_core`` run: one-cycle clk-domain resets on either clk phase across a route-table read and
       a write, reads and writes raised in the first cycle after resets of 1 and 2 cycles on either
       axi_clk phase, and a route-table write taken during a 4-cycle reset; ``reset_axi`` run: one- and
       two-cycle axi_clk-domain resets

4 Release 1.2 plan review
=========================

The plan for release 1.2 (clock gating at synthesis and spare cells) was read against the requirements
before the work began. Each finding below names the case that would have failed, the change made for it, and
the test or run that covers it. The run figures are those of run 14 (runs/14_power_recovery.rst) and of the
release run 15 (runs/15_release_1_2.rst).

.. list-table:: Release 1.2 plan review
   :header-rows: 1
   :widths: 5 36 8 33 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A register behind an inferred gate, enable low, test_mode high and scan_en low. With the gate's test
       enable on test_mode the netlist loads D in every cycle where the RTL holds, so eqcheck and sign-off's
       equiv and rtl checks, which held only scan_en, fail.
     - high
     - The floorplan stage (``flow/gate_test.tcl``) wires the test enable of every inferred gate to
       test_mode. The eqcheck job and sign-off's ``[[inserted]]`` entry hold test_mode at 0, each with its
       reason, and the scan shift runs cover test_mode high.
     - ``make eqcheck`` and ``eqcheck-final`` (exit 0 on the synthesized and both final netlists), the equiv
       and rtl checks of both sign-off runs, and ``make scan-sim`` through all 16 chains of each routed
       netlist
   * - P2
     - Spare flops with a tied clock stop the stitcher and leave an unclocked register. Clocked ones are
       taken into chains without a register-record entry, and the chain tables cannot be written. The reduced
       outline's buffer removal strips spare buffers, which the frozen check allows unseen.
     - high
     - Spare flops take clk and no dont_touch; spare gates, buffers and ties carry dont_touch, set again in
       the reduced floorplan ahead of buffer removal. The stitcher, the chain table and the floorplan check
       exempt the spare flops by name and count them. The reduced outline re-places the base's spares and
       inserts none.
     - ``make check-spares`` (the same 900 spare cells, fixed, in both final layouts) and ``make scan-sim``
       with the spare flops counted off the chains
   * - P3
     - An enable on a 32-bit counter's upper bits drops a carry. A mutant on a counter's bit 23 already
       survives, and eqcheck compares the netlist with the new RTL, so nothing sees it.
     - medium
     - Each edited module is proved equal to its release 1.1 text, registers paired by name, before
       synthesis. The register block is the one module edited.
     - ``make rtl-proof`` (exit 0) and ``rtl-proof-bad`` (exit 1 on counter gates that the reset does not
       open); the result stands beside the report line that asked for the edit in run 14
   * - P4
     - power_mw stays above the goal after three attempts and is listed as pending. ``--release`` allows
       nothing open, so the release cannot pass.
     - medium
     - The goal is 144.0 mW. A miss would be listed with its best figure and handed off as SIGNOFF OPEN with
       that row alone.
     - The power breakdown of releases 1.1 and 1.2 and the share of clock edges removed (run 14); the goals
       check of the ``--release`` runs of both outlines, power_mw 139.5 and 139.3 mW, nothing open (run 15)
   * - P5
     - The shift SDC holds test_mode at 1, and a clock gate whose test enable is held at 1 passes no rising
       edge in OpenSTA, so the flow's shift timing and an integrator's timer on the hand-off SDC leave most
       registers untimed, while sign-off times them.
     - medium
     - The shift constraints take test_mode as a static input, not a case value. The flow times shift
       with the functional constraints and test_mode free.
     - The view check counts the registers without a clock in shift mode and fails on the shift SDC with
       test_mode held at 1 (``make check-views``, ``check-views-bad``)

5 Release 1.3 plan review
=========================

The plan for release 1.3 (LINK_OFF as a functional ECO in metal only) was read against the requirements before
the work began. Each finding below names the case that would have failed, the change made for it, and the
test or run that covers it. The run figures are those of run 16 (runs/16_link_off_eco.rst).

.. list-table:: Release 1.3 plan review
   :header-rows: 1
   :widths: 5 36 8 33 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - An enable bit at bit 25, reset to 1, is written as 0 by software of release 1.2 and by the release 1.2
       testbench, which write whole LINK_CFG words with the unlisted bits at 0. Every link then turns off,
       every later cell is dropped, and a model with the same rule agrees, so the test passes while checking
       nothing.
     - high
     - The field is a disable bit, LINK_OFF, reset 0. With it at 0 the block behaves as release 1.2.
     - The patched bench (``eco/link_off_bench.patch``): every release 1.2 test passes on the patched RTL,
       and the registers test names the four release 1.2 lines that write bit 25 as 1 (the all-ones write,
       whose read-back now expects 0x0307_0F7F, the byte-lane writes, the zero-strobe write and the write at
       an unaligned address)
   * - E2
     - Each outline picks its own spares and scan hops. The reduced outline's spares moved with every other
       cell, so the nearest free spare and the nearest hop can differ, and the reduced layout's logic and
       chains no longer match the base layout's register by register.
     - high
     - The spare instances and scan hops are chosen once, by name, on the base layout
       (``scripts/eco_patch.py``), and the same named patch is applied to the reduced layout. The mask
       points are chosen by the worse slack and detour of the two outlines.
     - ``make eco-logic`` (sign-off's frozen logic and pin-order check of the reduced ECO layout against the
       base ECO layout), ``make check-spares`` and ``check-pins`` on the ECO DEFs
   * - E3
     - Spare flops sit on the ungated clock, while most registers near them sit behind clock gates. A new
       flop in the nearest hop joins an ungated flop to gated ones, where release 1.2 measured 0.39 hold cells
       for each hop between clock branches, and the spare stock has no delay cell.
     - medium
     - Each new flop goes between two ungated flops of the same chain (the 13 hops of
       ``eco/link_off_scan_hops.tsv``), and shift hold at FF is read before sign-off.
     - ``make eco-timing`` (shift hold at FF into the new hops) and ``make scan-sim`` through all 16 chains
       of each ECO netlist
   * - E4
     - The patch's registers are spare_* instances in the final netlist and register-block registers in the
       patched synthesized netlist. The layout equivalence job and the chain table pair registers by name
       and cannot prove or place them, and renaming the instances would make the base-layer check see cells
       removed and added.
     - medium
     - The ECO stage writes a pairing list (``eco/link_off_pairing.tsv``: spare instance, patched RTL
       register, stored polarity) that the layout equivalence job and the chain table read.
     - ``make eqcheck-final`` on each ECO layout (exit 0), ``eco-eqcheck-bad`` (exit 1 with one patch
       connection swapped), and the chain tables of ``make scan-sim`` with the new flops
   * - E5
     - Editing rtl/, tb/ and model/ in place leaves no tree from which make can rebuild the release 1.2
       database that the ECO starts from, and replacing the reduced outline's only frozen table drops its
       logic check against the base.
     - medium
     - The release 1.2 sources and configurations stay as they are. The change is a patch in eco/ that make
       applies to a copy (``scripts/eco_src.py``), the ECO is a stage on the rebuilt database, and each ECO
       layout has its own configuration with the same limits, a frozen table against its release 1.2
       layout, and goals of no cell added, removed, moved or resized.
     - ``make signoff`` (all four configurations); the ECO stage stops unless the start DEF has the release
       1.2 digest
