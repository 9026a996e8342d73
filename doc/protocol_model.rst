==================================
Credit protocol and matcher models
==================================

1 Models
========

The stage-to-stage credit flow control of "Flow Control in a Multi-Plane
Multi-Stage Buffered Packet Switch" (Chao and Park), Section III, and the
matcher pipeline that reads and writes its counts are checked in two Murphi
models before their RTL is written. The models are run by the explicit-state
model checker rumur (Debian package ``rumur``), whose generated C verifier is
compiled with ``-O2 -mcx16``. Fields that hold nothing are undefined, so that
states differing only in stale values are counted once.

1.1 Credit link model
---------------------

``model/murphi/credit_link.m`` follows one egress link from the upstream
element into the buffer of the downstream element, one step per cell time.
The upstream side holds the head cell waiting for the link, the outstanding
count per downstream queue, the downstream queues of its sends in the last W
cell times, the no-credit flag and the credit-enable bit. A cell sent in cell
time t reaches the downstream buffer in cell time t + F. The downstream queues
drain at random, at most one cell each per cell time. Every P cell times the
downstream element takes an occupancy snapshot at the end of the cell time,
and the report is used upstream R cell times later, before that cell time's
send. A report sets each outstanding count to the reported occupancy plus the
cells sent toward that queue in the last W cell times. The head cell is held
while the count of its queue has reached the queue cap or the sum of the
counts has reached the downstream buffer size.

The upstream element can be reset in any cell time, and the downstream element
is never reset. The far end is either a switch element, which reports, or a
traffic manager, which never reports and takes every cell. Cells are numbered
when they reach the head, so that the downstream side can check their order.

The model stops on every event that its state does not expect. The checks are
listed below.

====================================== ========= ====================================
Check                                  Kind      Fails when
====================================== ========= ====================================
downstream queue overflow              error     a cell arrives at a queue at its cap
downstream buffer overflow             error     a cell arrives at a full buffer
cell out of order                      error     a cell arrives out of send order
report from a far end that sends none  error     a traffic manager sends a report
outstanding within cap                 invariant a count exceeds the queue cap
count covers downstream                invariant a count is below the cells queued
                                                 downstream plus those in flight
disabled link never charged            invariant a count is nonzero with credit off
disabled link never held               invariant a link with credit off holds a cell
circuit traffic at full rate           invariant one flow does not send every cell
                                                 time (full-rate runs only)
waiting cell is sent                   liveness  a state is reached from which no
                                                 path sends the waiting cell
====================================== ========= ====================================

1.2 Matcher pipeline model
--------------------------

``model/murphi/match_pipeline.m`` steps cycle by cycle through the 16-phase
cell time. Its schedule is the plan's. Buffer b reads the descriptor of the
cell granted to it in the previous cell time at phase b. The head, length,
head-queue and sent-count updates are applied at phase 4. The request step is
at phase 5, and grant, accept, grant and accept follow at phases 6 to 9. The
enqueue write of buffer b is at phase 8 + b, and the slot of the cell read in
the cell time is freed at phase 14.

The model holds every table that the pipeline reads and writes: queue length,
head, tail and head queue per queue, the descriptor words (next slot and its
downstream queue), the slot states that make up the free list, one selected
cell per buffer waiting for its enqueue write, the requests, grants and
matches, and per egress link the outstanding counts and the committed count.
A count per link and downstream queue of cells sent and not yet drained
downstream is kept for checking only.

In any cycle a link selection can charge a cell to any buffer, link and
downstream queue, and a report can set the counts of one link to any value
from the cells still downstream up to the cap. In the update cycle a charge,
the sends and a report can all fall together. The matcher may pick any
requesting buffer and any granting link, which covers every state of its
round-robin pointers. The model has no stall or bypass beyond those of the
plan. The checks are listed below.

========================================= ========= ==========================
Check                                     Kind      Fails when
========================================= ========= ==========================
slot granted twice                        error     an accept takes a cell
                                                    that is already granted
slot sent twice                           error     an update sends a cell
                                                    that is not granted
slot freed twice                          error     a free finds a free slot
head taken from a stale descriptor read   error     the next pointer was read
                                                    before the cell behind it
                                                    was written
dequeue of a cell that is not at the head error     a granted cell has left
                                                    the head before its read
head queue differs from the head cell     error     the head queue table is
                                                    wrong at a request
outstanding within cap                    invariant a count exceeds the cap
outstanding within buffer size            invariant a link's sum exceeds the
                                                    downstream buffer size
count covers cells sent                   invariant a count is below the cells
                                                    still downstream
committed equals queued and outstanding   invariant committed differs from the
                                                    cells queued for the link
                                                    plus its counts
queue table matches its cells             invariant a length, head or head
                                                    queue disagrees with the
                                                    slots
========================================= ========= ==========================

2 Sizes
=======

Each model runs at the smallest size at which requests collide. The sizes are
compared with the block's below.

========================= ============= ================= ====================
Parameter                 credit link   matcher pipeline  block
========================= ============= ================= ====================
buffers, egress links     1, 1          2, 2              12, 12
downstream queues         2             2                 12
slots per buffer          none          2 and 1           BUFFER_CELLS (64)
queue cap                 4 (8)         1                 15
downstream buffer size    6 (8)         2                 BUFFER_CELLS (64)
forward delay F           2 cell times  none              link dependent
return delay R            2 cell times  none              link dependent
report period P           4 cell times  any cycle         8 cell times
credit window W           3             not modelled      6 (reset value)
phases per cell time      1             16                16
========================= ============= ================= ====================

The figures in parentheses are those of the full-rate runs, where the cap is
W + P + 1. With two slots in both buffers the matcher model passed 2.8 million
states in five minutes without finishing, so buffer 1 has one slot. Two slots
in buffer 0 are enough for a queue of two cells behind a dequeue.

3 Runs and results
==================

``make model`` runs ``make -C model/murphi``, which builds each run in
``build/model`` and bounds each verifier to 300 seconds (``LIMIT``) on four
threads (``THREADS``). A run changes only the constants named in the Makefile.
A run that must pass fails on any error, and a run that must fail passes only
when the verifier stops on the named error. A time-out, a missing constant or a
missing rumur fails the target. The runs below were measured while other jobs ran
on the machine. State counts of passing runs are the whole reachable
space and repeat exactly. For a failing run the count is where the search
stopped and varies with thread timing.

======================== ================================ ============ =========== ========
Run                      Change from the model            Outcome      States      Time (s)
======================== ================================ ============ =========== ========
link_window              none                             pass         57,188      2
link_window_long         W = 4                            pass         141,328     4
link_full_rate           one flow, cap 8, buffer 8        pass         15          0
link_since_report        one flow, cells since previous   full rate    18          0
                         report added                     fails
link_since_report_safe   cells since previous report      pass         91,364      2
link_cap_short           one flow, cap 7                  full rate    14          0
                                                          fails
link_window_short        W = 2                            queue        1,854       0
                                                          overflow
link_report_raises       W = 4, a report may raise        cap          359         0
                         a count                          exceeded
link_first_report        first report after reset used    queue        13,369      0
                                                          overflow
link_flag_when_disabled  no-credit flag holds a link      disabled     966         0
                         with credit off                  link held
match_plan               none                             pass         890,261     105
match_request_first      request at phase 0, reads at 9   slot granted 903         0
                         and 10, update at 11             twice
match_report_raises      a report may raise a count       cap          21,097      1
                                                          exceeded
match_enqueue_early      enqueue writes at phases 2, 3    stale        1,658       0
                                                          descriptor
match_send_lost          a report drops the send of its   count below  1,942       0
                         cycle                            downstream
======================== ================================ ============ =========== ========

The whole target takes about three minutes. Each verifier's log, with the
trace of a failing run, stays in ``build/model/RUN.log``.

The plan's rules pass in both models. Design review item R1 is shown as an
under-use and not as a loss, because adding every cell since the previous
report counts some cells twice, which is safe (``link_since_report_safe``) but
holds a single flow once per report period. The window rule keeps the bound
only while W covers the round trip, which ``link_window_short`` shows. Design
review item R5 is shown by moving the phases. The same model fails with the
request step at phase 0 and passes with the plan's schedule.

4 Decisions for the specification
=================================

The models needed the rules below, which the plan leaves open. Each holds in
both models at the sizes of Section 2 and belongs in the specification of the
ports and registers.

1. **Credit window length.** On a report first used by the request step of
   cell time t, the recent sends are the cells whose sent-count update fell in
   cell times t - W to t - 1, counted by downstream queue. A send counted in
   cell time t itself is added after the report. A report that reaches the
   counts after the request step of a cell time is therefore first used in the
   next one, and its window ends with the send of the cell time in which it
   arrives. W must be at least F + R - 1, where F is the number of
   cell times from a cell's sent-count update until the first downstream
   snapshot that counts it, and R the number from that snapshot until the
   report is used here. A smaller W overruns the downstream queue (``link_window_short``).

2. **A report never raises a count.** A report sets each outstanding count to
   the smaller of its present value and the reported occupancy plus the
   recent sends. When W exceeds F + R - 1 the sum counts some cells twice, and
   a raise between the request step and the send update carries a count above
   the cap (``link_report_raises``, ``match_report_raises``), past the range of
   a 4-bit count. Keeping the smaller value is safe because both values are
   at least the cells still in flight and queued downstream. The first report
   after the no-credit flag sets the counts without this comparison.

3. **Queue cap and report period.** One flow at one cell per cell time needs a
   queue cap of at least W + P + O, where O is the occupancy that the snapshot
   shows for that flow. The model samples after the cell time's arrival and
   departure, so O is 1 (``link_full_rate`` passes at cap 8,
   ``link_cap_short`` fails at 7). With the cap at 15 and P = 8, W = 6 is
   the largest window that keeps the flow at full rate, so a link's F + R
   must be at most 7 cell times. This is the sizing q > RTT_stage + CUP of
   the reference, Section V. The specification must state the phase of the
   cell time at which the egress port samples the queue lengths for a report,
   since O follows from it.

4. **Reports after a clk-domain reset.** Reports that arrive in the cell
   times after a clk-domain reset that the longest round trip spans are
   discarded (WINDOW in the model, 8 cell times in the design, because W
   itself returns to its reset value). The first report after that clears the
   no-credit flag and sets the counts to its occupancies. Taking the first
   report at once overruns the downstream queue when cells sent before the
   reset are still on the link (``link_first_report``). A link therefore sends
   no data cell in that window.

5. **No-credit flag on a link with credit off.** The no-credit flag holds a
   link only while its credit-enable bit is set. Clearing the bit does not
   clear the flag, so a link enabled again later waits for a report. A flag
   that held a link with credit off would stop, for good, a link facing a
   traffic manager after every reset (``link_flag_when_disabled``).

6. **Configuration after a clk-domain reset.** The model takes the credit
   enable back to its reset value (set) on a clk-domain reset. Software must
   then clear it again for each link whose far end sends no reports, and such
   a link sends nothing until it does. The specification must state whether
   rst_n resets the per-link registers (downstream buffer size, queue cap,
   credit window and credit enable). If they survive rst_n this step is not
   needed.

7. **Reports in special states.** A report received while the clk domain is in
   reset, on a link with credit off, or inside the window of decision 4 is
   discarded and changes no count.

8. **Charge, send and report in one cycle.** In a cycle with a report for link
   e, each outstanding[e][q] becomes the value of decision 2 plus the cells
   whose sent-count update toward q falls in that cycle, and committed[e]
   becomes the cells queued for e plus the sum of the new counts. The cells
   queued include a cell charged in that cycle and cells selected and not yet
   written to their queue. In a cycle without a report a charge adds one to
   committed[e] and a send leaves it unchanged. Losing the send of the report's
   cycle leaves a count below the cells downstream (``match_send_lost``). If
   the RTL writes committed from a sum registered in an earlier cycle, it must
   add the charges and sends of the cycles in between.

9. **Overcommitted cells are charged.** Every cell enqueued for link e adds one
   to committed[e], including a cell placed by the overcommit path, so that
   committed[e] always equals the cells queued plus the outstanding counts.

10. **Descriptor SRAM schedule.** The dequeue read of link 4k + j is at phase j,
    the updates are applied at phase 4, and the enqueue write of link 4k + j
    is at phase 8 + j. No enqueue write of a buffer may fall between its
    dequeue read and phase 4. Otherwise a cell enqueued behind the only cell
    being dequeued is lost, because the read returned the old tail's empty
    next pointer (``match_enqueue_early``). A selected cell waits for its
    buffer's write slot and counts as queued from its charge.

11. **Matcher schedule.** The request step is at phase 5 or later and after
    every update of the cell time, as the plan states. With the request step
    at phase 0 and the dequeue update at phase 11 the same cell is granted in
    two cell times (``match_request_first``).

12. **Slot free.** A slot is freed at one fixed phase after the last word of
    its cell is read (phase 14 in the model), in the cell time after its
    grant, and can be taken by an ingress from the next cycle.

5 Counterexamples and testbench tests
=====================================

Each counterexample becomes a testbench test, driven at the block's ports.
The testbench's downstream model of each egress link keeps the cells of each
downstream queue, drains them as the test asks, and returns a report every
8 cell times over a link delay that the test sets. Every test checks, at the
downstream model, that no queue exceeds its cap and no buffer its size, and
that the cells of each flow arrive once each and in order. The tests that
name a count also bind assertions to the credit tracker: outstanding never
above the cap, never below the cells the downstream model holds plus those on
the link, and committed equal to the cells queued plus the counts after every
cycle.

5.1 Single flow at full rate
----------------------------

The model (``link_since_report``) holds a single flow once per report period
when every cell since the previous report is added. Ingress i sends data
cells back to back to one destination whose route entry reaches only egress e
and names downstream queue q. The downstream model drains q one cell per cell
time, with F + R = 7 cell times, W = 6 and cap 15. After the first report,
every cell time on tx of e must carry a data cell of the flow over at least 64
cell times. A second run with the queue cap register at 14 must then lose one
cell time per report period when O is 1 (``link_cap_short``), which shows
that the testbench round trip sits at the sizing limit of decision 3.

5.2 Window at the round trip
----------------------------

The model (``link_window_short``) overruns queue q by one cell when W is one
below F + R - 1. The testbench sets F + R = 7 and W = 6 and sends one flow
into q while the downstream model stops draining q. The link must stop when
the counts reach 15, the downstream model must never hold 16 cells in q, and
the flow must resume at full rate once draining restarts.

5.3 Window above the round trip
-------------------------------

The models (``link_report_raises``, ``match_report_raises``) raise a count
above the cap when a report that counts cells twice falls between the request
step and the send update, or in the update cycle. The testbench sets
F + R = 5 and W = 8 and fills queue q of egress e to 15 cells while reports
arrive at each of the 16 phases of the cell time in turn. The count must
never exceed 15 and a report must never raise it, and the downstream model
must never overflow.

5.4 Reset with cells on the link
--------------------------------

The model (``link_first_report``) overruns queue q when the first report after
a reset was taken before the last cells sent ahead of the reset arrived. The
downstream model holds 13 cells in queue q of egress e and does not drain it.
Egress e sends two more cells toward q, and rst_n is asserted for one cell time
while both are still on the testbench link. The downstream model's next report,
taken before they arrive and showing 13, reaches the rx pins in the first cell
time after reset ends. No data cell may leave on tx of e in the post-reset
window (8 cell times in the design), and no cell toward q may leave until the downstream model
drains, so q never holds more than 15 cells. Traffic into other downstream
queues resumes after the first report that decision 4 accepts.

5.5 Reset on a link facing a traffic manager
--------------------------------------------

The model (``link_flag_when_disabled``) holds for good a link whose credit
enable is clear when the no-credit flag acts on it. Egress e has credit enable
clear and its far end sends no reports, and traffic runs on e at line rate.
rst_n is asserted in mid-traffic. After reset ends, e must send nothing while
its credit enable reads as set, and software clears the bit with the first
AXI write after reset. From the cell time after that write e must carry one
data cell per cell time although no report has arrived. If the specification
keeps the per-link registers across rst_n (decision 6), e must instead resume
with no AXI write.

5.6 Single-cell queues at the credit limit
------------------------------------------

The model (``match_request_first``) grants a queue's only cell again in the
next cell time when the request step comes before the dequeue update. For
each ingress b and egress e, queue (b, e) receives exactly one cell toward
downstream queue q, while the downstream model reports q of e at 14 cells and
does not drain. One cell may leave toward q, after which the count stands at
15 and no other cell toward q may leave. The downstream model then drains q,
and the remaining cells must leave on tx once each. When traffic stops every
slot must be back on the free list, so every buffer accepts BUFFER_CELLS cells
again.

5.7 Enqueue behind a cell being dequeued
----------------------------------------

The model (``match_enqueue_early``) loses a cell that is enqueued behind the
only cell of its queue between that cell's dequeue read and phase 4. Queue
(b, e) holds one cell, granted in cell time T - 1. A second cell for egress e
arrives on ingress b so that its last beat, and so its link selection, falls
in phases 0 to 4 of T. The test repeats with the arrival at each of the 16
offsets to cell_sync_in. Both cells must leave on tx of e once each and in
order.

5.8 Report, send and charge in one cycle
----------------------------------------

The model (``match_send_lost``) leaves a count below the cells downstream
when a report overwrites the send counted in its own cycle. Egress e sends
one cell per cell time toward queue q, the downstream model holds q near its
cap, and reports for e arrive at each of the 16 phases of the cell time in
turn. Ingress cells for e are timed so that a link selection also falls in
each phase. The bound assertions on the credit tracker must hold after every
cycle, and the downstream model must never overflow.

6 What the models leave out
===========================

The credit link model leaves out the items below.

- The matcher's choice among buffers. The link carries one queue of cells
  whose next downstream queue is chosen at random, which covers every order of
  sends that the credit rule allows.
- Cycle timing within the cell time. A report is used before the cell time's
  send, and a reset falls on a cell-time boundary, so no cell is cut by
  tx_valid going low. A cut cell is discarded downstream and only lowers the
  occupancy.
- Lost or corrupted reports, a reset of the downstream element, and the
  committed count and overcommit path of the link selector.
- Changes of the credit-enable bit other than the clear that software makes
  after a reset, and changes of the other per-link registers.

The matcher pipeline model leaves out the items below.

- The send history. A report takes any value from the cells still downstream
  up to the cap, which the credit link model shows to hold for the window
  rule.
- The cap against the buffer size. The cap is 1 and the buffer size 2, and
  the credit link model covers how the two limits meet.
- The no-credit flag, the credit-enable bit and the link selector's
  eligibility rules. A charge may go to any link.
- Cycles in which no table is read or written. Each is merged into the cycle
  before it, so its charge or report takes effect after that cycle's action.
  Outside the update cycle a cycle carries one charge or one report, since
  events of different cycles commute. Downstream queues drain only in the
  last cycle of the cell time.
- More than one selected cell per buffer waiting for its enqueue write. A
  buffer takes no new charge until its waiting cell is written. In the block
  two selections for one ingress can fall before its write slot, so the RTL
  must hold two or delay the second selection.
- The word reads, serializer and crossbar. A granted cell is read and freed
  at fixed phases.
- The number of charges and reports per cell time is not limited to one per
  ingress and one per link, which only adds behaviour.
