.. ----------------------------------------------------------------------------
.. interface.rst  Ports, cell format, registers and timing rules
.. ----------------------------------------------------------------------------

==============================
Sandbar-FE interface
==============================

1 Overview
==========

Sandbar-FE is one slice of a fabric element chip. It receives 64-byte cells on 12 ingress links, keeps each
link's cells in a shared buffer of ``BUFFER_CELLS`` slots, and forwards them on 12 egress links under
stage-to-stage credit flow control, as described in "Flow Control in a Multi-Plane Multi-Stage Buffered
Packet Switch" (Chao and Park), Section III. Link *e* is bidirectional at the fabric level: rx link *e* and
tx link *e* connect to the same neighbor. Credit reports for tx link *e* arrive on rx link *e*, and the
occupancy of buffer *e* is reported back on tx link *e*.

This document states what is seen at the ports and registers. Every number that a testbench needs is given
here once.

2 Clocks and resets
===================

The block has two clocks and one reset for each. Both clocks come from one source and are synchronous.

.. table:: Clocks and resets

   ===========  ============================================================================
   Port         Description
   ===========  ============================================================================
   clk          core clock, 1.1 GHz (909 ps)
   axi_clk      AXI4-Lite clock, 550 MHz; its rising edges fall on every other rising edge of clk
   rst_n        reset of the clk domain, active low, synchronous to clk
   axi_rst_n    reset of the axi_clk domain, active low, synchronous to axi_clk
   ===========  ============================================================================

Each reset is registered at entry and distributed through a pipelined register tree, so a domain enters and
leaves reset a few cycles after its pin. A reset pin low for a single cycle of its clock resets the whole
domain. Let *p* be the first cycle of a domain's clock in which its reset pin is low, and *r* the first cycle
after *p* in which the pin is high again. Every register of the domain is in reset by cycle *p* + 3, and every
output shows its reset value from cycle *p* + 4. Every register has left reset by cycle *r* + 4. A testbench
must not rely on the exact cycle within either window.

2.1 Reset of the clk domain alone
---------------------------------

While the clk domain is in reset:

- rx beats are discarded. After the reset, an ingress port resumes at the first start beat from cycle *r* + 4 on.
- tx_valid and tx_start are low and tx_data is zero.
- s_axi_awready and s_axi_arready are low, so the AXI slave accepts no new address.

The reset empties every queue, free list and credit count, clears every counter, returns the link registers
to their reset values, and sets the no-credit flag of every egress link (section 6.4). The route tables are
SRAM contents and keep their values.

An AXI transfer accepted before the clk domain entered reset still completes, also when the reset lasted a
single cycle of clk between two edges of axi_clk. If the reset reached the clk domain before the access was
done there, the response is SLVERR, and a route-table write may have changed one copy, both or neither, so
software writes it again. Otherwise the response is the access's own. Only an address accepted at or before the
rising edge of clk that ends cycle *p* can meet the reset in this way. An address accepted after that edge is
held and performed once the clk domain has left reset, and returns its own response.

2.2 Reset of the axi_clk domain alone
-------------------------------------

While the axi_clk domain is in reset, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid and
s_axi_rvalid are low. The reset drops the AXI handshake state and any response not yet delivered. Switching
goes on with the configuration that the clk domain holds.

An access that the clk domain had already started completes there, whole. After its own reset the AXI slave
holds s_axi_awready and s_axi_arready low until the clk domain shows no access in progress, and it discards
any completion of an access from before the reset. The first access accepted after the reset therefore
returns its own data and response.

3 Ports
=======

Vectors of the links are packed by link: link *i* of rx_data is bits 32\ *i* + 31 to 32\ *i*, and bit *i* of
rx_start and rx_valid. Every input is sampled on the rising edge of its clock, and every output changes only
after a rising edge of its clock.

.. table:: Ports

   ====================  =====  ==========  =========================================================
   Port                  Dir    Clock       Description
   ====================  =====  ==========  =========================================================
   clk                   in     \-          core clock
   axi_clk               in     \-          AXI4-Lite clock
   rst_n                 in     clk         clk-domain reset, active low
   axi_rst_n             in     axi_clk     axi_clk-domain reset, active low
   rx_data[383:0]        in     clk         ingress beats, 32 bits a link
   rx_start[11:0]        in     clk         beat 0 of a cell
   rx_valid[11:0]        in     clk         beat present
   tx_data[383:0]        out    clk         egress beats, 32 bits a link
   tx_start[11:0]        out    clk         beat 0 of a cell
   tx_valid[11:0]        out    clk         beat present
   s_axi_aw*, s_axi_w*   \-     axi_clk     AXI4-Lite write address and data, 12-bit address
   s_axi_b*              \-     axi_clk     AXI4-Lite write response
   s_axi_ar*, s_axi_r*   \-     axi_clk     AXI4-Lite read address and data
   cell_sync_in          in     clk         cell-time pulse from the west neighbor
   cell_sync_out         out    clk         cell-time pulse to the east neighbor
   scan_en               in     clk         scan shift enable, low in functional mode
   test_mode             in     clk         test mode, low in functional mode
   scan_in[15:0]         in     clk         scan chain inputs
   scan_out[15:0]        out    clk         scan chain outputs
   ====================  =====  ==========  =========================================================

In functional mode scan_en and test_mode are low and scan_in is ignored.

4 Cells
=======

4.1 Framing
-----------

A cell is 16 consecutive beats of 32 bits on one link. Beat 0 has start high, and valid is high on all 16 beats.
The first three beats are the 12-byte header and the other 13 beats are the 52-byte payload. Between cells
valid is low. A link carries at most one cell every 16 cycles.

An ingress port checks the framing. A start beat inside a cell, or valid low inside a cell, is a framing
error: the cell in progress is discarded, its slot is freed and RX_FRAMING counts it once. A start beat that
caused the error begins a new cell. A beat with valid high and start low outside a cell is ignored.

4.2 Header
----------

The header fields are given below. Bits marked free and DEST pass through the block unchanged, as does the
payload.

.. table:: Header fields

   ======  =======  =============  =====================================================================
   Beat    Bits     Field          Description
   ======  =======  =============  =====================================================================
   0       31       DATA           1 for a data cell, 0 for an idle cell
   0       30       REPORT_VALID   1 when beats 1 and 2 carry a credit report
   0       29:10    free
   0       9:0      DEST           destination, index into the route table
   1       31:0     REPORT[31:0]   occupancy of queues 0 to 7, queue *q* in bits 4\ *q* + 3 to 4\ *q*
   2       15:0     REPORT[47:32]  occupancy of queues 8 to 11
   2       31:16    free
   ======  =======  =============  =====================================================================

An idle cell takes no buffer slot. Its report, if valid, is used and the cell is dropped.

4.3 Ingress
-----------

For a data cell, the ingress port takes a free slot at beat 0 and looks up DEST in the route table. A data
cell that finds the free list empty at beat 0 is discarded and counted in RX_NO_SLOT. A cell whose 16 beats
arrive without a framing error is offered to the link selector. A data cell whose beat 15 is at the rx pins in
cycle *c* is offered from cycle *c* + 3. When no other cell is offered, it is selected in cycle *c* + 3.

A report is taken from every cell with REPORT_VALID set, data or idle, once its beat 2 has arrived, even if a
framing error later discards the cell.

4.4 Egress
----------

Every egress port sends its cells on the same cell-time boundary, so a cell's beat *k* is at the tx pins in
the cycle of phase *k* of a cell time (section 7). A cell granted by the matcher in cell time *T* is sent in
cell time *T* + 1.

In every eighth cell time (a report cell time) egress port *e* sets REPORT_VALID and puts in REPORT the
lengths of the 12 queues of buffer *e* (queue *q* holds the cells of buffer *e* bound for tx link *q*), as they
stand at phase 0 of that cell time. A cell that joins or leaves a queue in the cycle of phase 0 may or may not
be counted. In other cell times it clears REPORT_VALID and leaves REPORT as received.
When no data cell is granted in a report cell time, the port sends an idle cell: DATA = 0, REPORT_VALID = 1,
the report, and every other bit zero. In other cell times without a data cell, tx_valid stays low. Whenever
tx_valid is low, tx_start is low and tx_data is zero.

Report cell times are those whose count since the clk-domain reset is a multiple of 8, the first cell time
after the reset, whose phase 0 is at the tx pins in cycle *r* + 6, counting as 0.

5 Route table
=============

The route table holds 1,024 entries of 16 bits, one for each DEST. Two copies are kept, one serving links 0 to
5 and one serving links 6 to 11, and every AXI write goes to both.

.. table:: Route entry

   ======  =============  =====================================================================
   Bits    Field          Description
   ======  =============  =====================================================================
   11:0    REACH          bit *e* set when tx link *e* leads toward DEST
   15:12   DQUEUE         the queue that the cell will join in the downstream element (0 to 11)
   ======  =============  =====================================================================

The table is not initialised by reset and must be written before traffic. A DQUEUE of 12 to 15 names no
queue: such a cell has no outstanding count of its own and is held only by the link's total, outstanding[*e*]
against BUF_SIZE (section 6.2). A lookup and an AXI write of the
same entry may meet. Their order is free: each lookup returns the whole old entry or the whole new one, and
either copy may be updated first.

6 Switching and credit
======================

6.1 Link selection
------------------

The link selector serves one offered cell a cycle, taking the ingress ports in round robin, the one after the
ingress served last first. For the cell of ingress *i*, with reach mask REACH and downstream queue DQUEUE:

1. Tx link *e* is eligible when REACH bit *e* is set, queue (*i*, *e*) holds fewer than 15 cells, and
   committed[*e*] is below BUF_SIZE[*e*] with the no-credit flag of *e* clear. A link whose CREDIT_EN is
   clear needs only the first two conditions.
2. The selector picks the first eligible link after the round-robin pointer of ingress *i*, moves the pointer
   to it, charges committed[*e*] by one (unless CREDIT_EN[*e*] is clear) and appends the cell to queue
   (*i*, *e*) with DQUEUE.
3. When no link is eligible, it picks in the same way among the reachable links whose queue (*i*, *e*) holds
   fewer than 15 cells, charges it and counts RX_OVERCOMMIT.
4. When none remains, or REACH is zero, the cell is discarded, its slot freed and RX_DROPPED counts it.

In release 1.3, a tx link whose LINK_OFF bit is set is never chosen, neither in step 1 nor in step 3, so a cell whose
reachable links are all off or full is discarded as in step 4. LINK_OFF changes nothing else: cells already
queued for the link are still matched and sent, and its committed count and credit tracking go on, so its
queues drain. A write of LINK_CFG[*e*] that changes LINK_OFF is seen by every link selection from the clk cycle
in which s_axi_bvalid of that write is first high, and by no selection before it: a fixed latency of zero
cycles from the write's response, well within one cell time.

A reset of the clk domain starts the ingress order at ingress 0 and every ingress's pointer before tx link 0.
The queues of one buffer together hold at most ``BUFFER_CELLS`` cells, the free list's size.

6.2 Credit tracking
-------------------

For each tx link *e* and downstream queue *q*, outstanding[*e*][*q*] counts the cells sent on *e* toward *q*
that the last report from the neighbor did not count. outstanding[*e*] counts every cell sent on *e* that the
last report did not count, whatever its DQUEUE, and is never below the sum of outstanding[*e*][*q*] over *q*.
committed[*e*] equals the cells queued here for *e* plus outstanding[*e*].

- A selection charges committed[*e*] by one.
- A send adds one to outstanding[*e*] and, for a DQUEUE of 0 to 11, one to outstanding[*e*][*q*]. It moves the
  cell from queued to outstanding, so committed[*e*] is unchanged. A cell counts as sent in phase 11 of its
  grant's cell time and is at the tx pins in the next cell time.
- A report on rx link *e* sets outstanding[*e*][*q*] to the smaller of its present value and the reported
  occupancy of *q* plus the cells of the report's window toward *q*. It sets outstanding[*e*] to the smaller
  of its present value and the sum of the 12 reported occupancies plus every cell of the window. Both values
  count every cell still on the link or queued downstream, so the smaller one is safe, and a report never
  raises a count that a window longer than the round trip would count twice.
- Every cell placed for *e*, by overcommit too, is charged, so committed[*e*] always equals the cells queued
  here for *e* plus outstanding[*e*].

A report's window is set by the first request step of the matcher that uses the report (below). If that
request step falls in cell time *R*, the window holds the cells sent on *e* whose beat 0 is at the tx pins in
cell times *R* - W[*e*] + 1 to *R*, which are the cells granted by the request steps of cell times
*R* - W[*e*] to *R* - 1. W[*e*] is the link's credit window. A cell of the window that counts as sent after
the report is applied is added by its send, as every cell is. The first request step that uses a report
therefore sees at most the reported occupancy of a queue plus W[*e*]. A cycle of a wait (section 7) counts
toward the cell time that follows it.

A charge, a send and a report in the same cycle all take effect: each count becomes the report's value plus
the send of that cycle, and committed[*e*] includes the charge of that cycle.

A report whose beat 2 is at the rx pins in cycle *t* is used by every link selection in cycle *t* + 6 or
later, and by no selection before *t* + 6. The matcher uses it from its first request step in cycle *t* + 6
or later.

A cell with a DQUEUE of 12 to 15 counts in committed[*e*] from its charge, in outstanding[*e*] from its send
until the first report whose window no longer holds it, and from then on in the reported occupancy of the
neighbor's queue that holds it.

A window covers a link when every cell sent before the window has joined its queue in the neighbor before the
neighbor's snapshot. For a neighbor that is a Sandbar-FE, at every phase relation between the two elements'
cell times, W covers a link delay of up to 8W - 25 cycles in each direction, from tx pins to rx pins, which
allows for the 11 cycles that the neighbor's link selector can take when all 12 of its ingress ports offer a
cell at once. The delays are given below. A W of 1 to 3 covers no link. On a longer link a downstream queue or
buffer can overflow.

.. table:: Link delay covered by the credit window

   ==========  ======================================
   W           Longest link delay, each way (cycles)
   ==========  ======================================
   1 to 3      none
   4           7
   5           15
   6           23
   7           31
   8           39
   ==========  ======================================

6.3 Matching
------------

The matcher runs once per cell time. Its request step falls 12 cycles before phase 0 of the next cell time
(in phase 4, counted at the tx pins). Queue (*b*, *e*) requests tx link *e* when it holds a cell, the no-credit
flag of *e* is clear, outstanding[*e*][*q*] of its head cell is below QUEUE_CAP[*e*], and outstanding[*e*] is
below BUF_SIZE[*e*]. A head cell with a DQUEUE of 12 to 15 needs no condition on a queue. A link whose
CREDIT_EN is clear needs only the first condition. Two iterations of grant and accept, with round-robin pointers, pair each buffer with at most one
tx link and each tx link with at most one buffer. A cell selected in cycle *s* can be requested by a request
step in cycle *s* + 2 or later. Cells of one queue leave in the order in which they were selected.

A granted cell leaves its queue in phase 9 of its grant's cell time: a selection in phase 11 of that cell
time or later finds its place free, and one in phase 10 or earlier does not. The cell is then read, sent in
the next cell time and counted as sent, and its slot is freed. A cell may join a queue in any cycle, also in
the cycles in which the queue's last cell is granted and leaves. It then becomes the head, and the queue's
order is kept. A freed slot can be taken by a cell whose beat 0 reaches the rx
pins from phase 8 of the cell time in which the freed cell is sent, and not by one whose beat 0 arrives earlier.
The slot of a cell discarded by the link selector or by a framing error is free 4 cycles after the discard or
the error, and a cell whose beat 0 arrives before then may or may not find it. A cell is never sent twice and a slot is
never freed twice. A data cell discarded for lack of a slot is still checked for framing.

Changing CREDIT_EN of a link while cells are queued for it is not defined.

6.4 No-credit flag and credit enable
------------------------------------

A reset of the clk domain sets the no-credit flag of every tx link, because the neighbor's buffer may still be
full. While the flag is set the link counts as full in the link selector and makes no request in the matcher.
Reports whose beat 2 reaches the rx pins in cell times 0 to 7 after the reset (counted as in section 4.4)
are discarded, because cells sent just before the reset may still be on the link, missing from the
neighbor's snapshot and from the cleared send history. Eight cell times is the longest round trip that the
credit window covers, and the window itself is fixed because W returns to its reset value with the reset.
The first report whose beat 2 reaches the rx pins in cell time 8 or later clears the flag of tx link *e* and
sets outstanding[*e*][*q*] to the reported occupancy and outstanding[*e*] to the sum of the occupancies, without
comparing them with the present values. A link therefore sends no data cell before cell time 10
after a reset.

A report received while the clk domain is in reset, or on a link whose CREDIT_EN is clear, changes no count.

A link whose far end sends no reports, such as a traffic manager, has its CREDIT_EN bit cleared. Such a link
is never held for credit and is not charged. The no-credit flag holds a link only while its CREDIT_EN is set,
and clearing CREDIT_EN does not clear the flag. Because a clk-domain reset returns CREDIT_EN to 1, software
clears it again after each reset for such links, and they send nothing until it does.

7 Cell time and cell_sync
=========================

A cell time is 16 cycles of clk, numbered phase 0 to 15 as seen at the tx pins. cell_sync_in is a one-cycle
pulse in the last cycle of each cell time, shared by the 16 slices of the chip.

- cell_sync_in high at the pins in cycle *c* is copied to cell_sync_out in cycle *c* + 2.
- If cycle *c* is phase 15, the pulse confirms the alignment.
- Otherwise the pulse is counted in SYNC_ERRORS. The cell time in progress runs to its end, and the block then
  waits with tx_valid low until the cycles *c* + 1 + 16\ *n* are phase 0. A pulse in phase 12 to 14 comes
  after the block has committed to the next cell time, so that cell time also runs before the wait. The new
  alignment holds by cycle *c* + 33. No tx cell is cut short, and no cell in the buffers is lost.
- The first pulse after a clk-domain reset counts as a sync error unless the reset ended in step with it.
- Without cell_sync_in the cell-time counter runs free.

Each pulse is judged against the alignment that the pulse before it set (from cycle *r* + 6 after a reset), also
while the block still runs out or waits for that alignment.

8 Registers
===========

The AXI4-Lite slave takes 32-bit reads and writes at word addresses (the two low address bits are ignored).
It handles one access at a time. A write needs both its address and its data. When a read and a write are
both waiting, the order in which they are served is free. An unmapped address, or a write to a read-only
register, returns SLVERR with no effect (read data zero). s_axi_wstrb selects the bytes written.

.. table:: Register map

   ==============  ===========  ====  ==========================================================
   Address         Name         Acc   Description
   ==============  ===========  ====  ==========================================================
   0x000 + 4k      ROUTE[k]     RW    route entries 2k (bits 15:0) and 2k + 1 (bits 31:16), k = 0 to 511
   0x800 + 4e      LINK_CFG[e]  RW    configuration of tx link e, e = 0 to 11
   0x840 + 4e      LINK_STS[e]  RO    state of tx link e
   0x900 + 4i      RX_CELLS[i]  RO    data cells accepted whole on rx link i
   0x940 + 4i      RX_FRAMING   RO    framing errors on rx link i
   0x980 + 4i      RX_NO_SLOT   RO    data cells discarded at beat 0 with the free list empty
   0x9C0 + 4i      RX_DROPPED   RO    cells discarded by the link selector (no queue below 15, or no reach)
   0xA00 + 4i      RX_OVERCOM   RO    cells placed by overcommit
   0xA40 + 4e      TX_CELLS[e]  RO    data cells sent on tx link e
   0xF00           INFO         RO    bits 7:0 BUFFER_CELLS, bits 15:8 number of links (12)
   0xF04           SYNC_ERRORS  RO    cell_sync_in pulses at an unexpected phase
   ==============  ===========  ====  ==========================================================

The fields of LINK_CFG[e] are given below. Unlisted bits of every register read as zero. A field of a write is
in force from 16 cycles after s_axi_bvalid of the write is first high, and a selection, request step or report
before then may use the old or the new value. LINK_OFF exists only in the layouts of release 1.3, the metal-only
change of release 1.2, and is in force from that cycle itself (section 6.1). It is a disable bit with reset
value 0, so software of release 1.2, which writes whole words with bit 25 at 0, keeps every link on.
s_axi_wstrb[3] writes CREDIT_EN and LINK_OFF together. In every other release bit 25 reads as zero.

.. table:: LINK_CFG fields

   ======  =========  ==============  ========================================================
   Bits    Field      Reset           Description
   ======  =========  ==============  ========================================================
   6:0     BUF_SIZE   BUFFER_CELLS    downstream buffer size, in cells
   11:8    QUEUE_CAP  15              downstream queue cap, in cells
   18:16   WINDOW     5               credit window W minus one (W = 1 to 8 cell times)
   24      CREDIT_EN  1               credit flow control on this link
   25      LINK_OFF   0               release 1.3 only: the link selector never chooses this link (section 6.1)
   ======  =========  ==============  ========================================================

LINK_STS[e] holds NO_CREDIT in bit 0 and committed[*e*] in bits 14:8, which saturate at 127.

Counters are 32 bits, wrap, and are cleared by a reset of the clk domain. A counter read in the cycle of an
increment returns the value before or after it, and the increment is never lost. RX_CELLS counts a cell when
its beat 15 arrives whole, before the link selector places or drops it.

Software never sets BUF_SIZE above the neighbor's BUFFER_CELLS. Every element of the fabric is built with the
same BUFFER_CELLS.
