.. ----------------------------------------------------------------------------
.. plan.rst  Specification, floorplan and clocking of the slice
.. ----------------------------------------------------------------------------

===============
Sandbar-FE plan
===============

1 Design
========

Sandbar-FE is one slice of a fabric element chip. The chip carries 16 slices, 192 links in all, and serves as
the input, middle or output stage of a multi-chip cell switch. A slice switches 64-byte cells between 12
bidirectional links. It keeps the cells of each ingress link in a shared buffer and forwards them under
stage-to-stage credit flow control, as described in "Flow Control in a Multi-Plane Multi-Stage Buffered Packet
Switch" (Chao and Park), Section III. The block is implemented flat in ASAP7 for 1.1 GHz as one level named
``sandbar_fe``, with about 47,000 standard cells (estimate) and 17 SRAM macros. It is delivered in a base and a
reduced outline (section 7).

A link is a stream of 32-bit beats with start and valid flags. A cell is 16 beats, a 12-byte header followed by
a 52-byte payload, and the header of any cell can carry a credit report of 12 four-bit queue occupancies. The
ports, the cell format, the registers and the rules seen at the pins are specified in
`Sandbar-FE interface`_, and they are not repeated here.

2 Units
=======

The units are listed below in data-flow order. Each is one module in a file of the same name.

.. table:: Units

   ==============  =====  =======================================================================
   Unit            Count  Function
   ==============  =====  =======================================================================
   ingress_port    12     input registers, beat count, header decode, framing checks,
                          32-to-128-bit word assembly, report extraction
   cell_buffer     12     buffer SRAM, free list of ``BUFFER_CELLS`` slots, word write and read
                          slots, read register, 128-to-32-bit serializer
   route_table     2      route SRAM, lookups for six links, AXI writes by read-modify-write
   link_selector   1      one choice of egress link a cycle for the cells of all 12 ingress ports,
                          and its charge
   queue_manager   3      descriptor SRAM, head, tail, length and head queue of 48 queues
                          (four buffers of 12 queues)
   credit_tracker  1      outstanding counts, send history of the last W cell times, no-credit
                          flags, committed count per egress link
   matcher         1      two-iteration round-robin match of buffers to egress links, once per
                          cell time
   crossbar        1      12 buses of 34 bits, one from each buffer, selected at each egress port
   egress_port     12     header rewrite, report insertion, idle cells, output registers
   cell_timer      1      cell-time counter, cell_sync_in alignment, cell_sync_out
   axi_slave       1      AXI4-Lite handshakes in the axi_clk domain
   csr_block       1      link registers and counters in the clk domain
   ==============  =====  =======================================================================

SRAMs, clock gates and reset retiming sit behind the wrappers ``sram_256x128``, ``sram_256x32``,
``sram_256x64``, ``clock_gate`` and ``reset_pipe``. The kit's ICG cell gates the wide banks that load rarely
(word assembly, read data and report snapshots), and test_mode drives its test enable.

3 Clocks, resets and modes
==========================

Both clocks come from one source. The table gives the clocks, resets and modes under the names that the
constraints and scripts use.

.. table:: Clocks, resets and modes

   ==========  ===============================================================================
   Name        Definition
   ==========  ===============================================================================
   clk         core clock, 1.1 GHz (909 ps), north edge
   axi_clk     AXI4-Lite clock, 550 MHz (1,818 ps), north edge, divided from the source of clk
               by the chip clock generator, rising edges on every other rising edge of clk
   rst_n       reset of the clk domain, active low, asserted and released synchronously to clk
   axi_rst_n   reset of the axi_clk domain, active low, asserted and released synchronously to
               axi_clk
   func        functional mode, both clocks running, scan_en and test_mode low
   shift       scan shift, 100 MHz on both clock pins, scan_en and test_mode high
   ==========  ===============================================================================

There is no asynchronous domain and no synchronizer on data. Every path between the two clocks is timed at one
core cycle, so the insertion delay of the axi_clk tree is matched to that of the clk tree. Each reset is
registered once at entry and fanned out through a pipelined register tree. Registers have a synchronous
reset or none, because the kit's scan flops have no asynchronous reset. What a reset of either domain alone
does is specified in `Sandbar-FE interface`_, Section 2.

4 Sizes and margins
===================

4.1 Throughput
--------------

A link carries one 64-byte cell (512 bits) per cell time of 16 cycles, which is 512 x 1.1 GHz / 16 =
35.2 Gb/s. At full load the 12 links carry 12 cells per cell time, 12 x 35.2 = 422.4 Gb/s in each direction,
of which 52/64 is payload (343.2 Gb/s). The workload and circuit runs of the testbench measure the cells per
cell time against the specification's floor of 11.9. The floor holds with every rx link at one cell per cell
time, for circuit traffic and for destinations that reach every tx link, with every neighbor within the round
trip that W covers. Uniform traffic to destinations of one tx link is held back by head-of-line blocking.

4.2 Queue cap
-------------

The reference sizes a crosspoint queue by q > RTT_stage + CUP, where RTT_stage is the round trip between
stages and CUP the credit update period ("Flow Control in a Multi-Plane Multi-Stage Buffered Packet Switch"
(Chao and Park), Section V, condition (i)). An egress port sends a report once in 8 cell times, so CUP = 8.
The stage round trip is taken as 6 cell times, the round trip between input and center modules in the
example of the same section. This gives q > 6 + 8 = 14, so the queue cap is 15 cells, which is also the largest
occupancy that a four-bit report field can hold. Section VI.A of the reference reports a throughput above 94%
for queues of this size.

Inside the block, a report at the rx pins reaches the link selections 6 cycles later, and the matcher at its
next request step, at most 6 + 15 = 21 cycles later. Both delays are part of the stage round trip, which at 6 cell times is
96 cycles.

4.3 Credit window
-----------------

On a report, outstanding[e][q] is set to the reported occupancy plus the cells sent toward q in the W cell
times before the matcher's first request step that uses the report. This is the reference's update
QOC = CRT + ROC (Section III), in which ROC counts only the cells sent during the round trip just before the
report arrives. W is a register of each link, from 1 to 8 cell times, and it resets to 6, the stage round trip
above.

With W = 6 the first request step that uses a report sees at most the reported occupancy plus 6. A flow that
arrives once per cell time shows at most one cell in the neighbor's snapshot, so the 8 request steps of a
report period see at most 14, below the cap of 15, and one flow keeps one cell per cell time at every phase
relation between the two elements' cell times. The testbench's circuit run checks this with one flow per
link against neighbors whose cell times are shifted by each of 0 to 15 cycles, at link delays of 0 and 29
cycles, and requires a cell on every link in every cell time. It measured 12.0 cells per cell time in its
worst round (run 17). W = 6 covers a link delay of up to 23 cycles each way (interface, section 6.2).

Only the last W cell times are added, because the report already counts the cells that reached the downstream
queue before its snapshot. Adding every cell sent since the previous report adds a whole report period of 8
cells. A link that feeds one downstream queue then stays 8 above the occupancy and runs at 88 to 94% of line
rate (review finding R1). An egress link sends at most one cell per cell time, so a send history of 8 entries,
each a valid bit and a four-bit queue number, covers any W. That is 12 x 8 x 5 = 480 flops for the block.

4.4 Buffer depth
----------------

One fakeram_256x128 holds 256 words of 128 bits, which is 64 cells of four words. The planned depth is
therefore 64 cells, and 48 to 64 are accepted. The 12 queues of a buffer could claim 12 x 15 = 180 cells, so they
share the buffer, and the upstream element keeps its outstanding cells on a link, whatever their downstream queue, below
BUF_SIZE. The
reference's Section III example uses the same pair of sizes, a queue of 15 and a buffer of 64 cells.

``BUFFER_CELLS`` sets the slots that each free list manages. It is set once, from the first synthesis, to the
value from 48 to 64 that brings the standard-cell count nearest 47,000. If the count is still far off, the
planned size is corrected rather than logic added or removed. BUF_SIZE resets to ``BUFFER_CELLS``, and all
elements of the fabric are built with the same value, so a smaller buffer is not overrun by a neighbor's
credit. The chosen value is recorded below from the synthesis run record.

.. table:: Buffer sizing from the first synthesis

   ===============================  ================================================
   Figure                           Value
   ===============================  ================================================
   ``BUFFER_CELLS`` chosen          48
   standard cells at that value     78,776
   standard cells, planned          about 47,000
   standard cells, sign-off limit   94,000
   ===============================  ================================================

5 Memories
==========

Each memory is a single-port kit macro behind a wrapper, accessed in fixed slots of the 16-cycle cell time. The
table gives each macro's use and its accesses per cell time.

.. table:: Memories

   ================  =============  =====  ===================================  ========================
   Macro             Size (um)      Count  Use                                  Accesses per cell time
   ================  =============  =====  ===================================  ========================
   fakeram_256x128   16.72 x 84     12     cell buffer, 64 cells of four words  4 writes and 4 reads
                                                                                of 16 slots
   fakeram7_256x32   8.36 x 42      3      descriptors of four links (next      up to 4 enqueue writes
                                           slot, next downstream queue)         and 4 dequeue reads
   fakeram_256x64    16.72 x 42     2      route table, four entries a word,    6 lookups, AXI in the
                                           one copy for links 0 to 5 and one    10 free slots
                                           for links 6 to 11
   ================  =============  =====  ===================================  ========================

The macros cover 12 x 1,404.5 + 3 x 351.1 + 2 x 702.2 = 19,312 um2.

The descriptor reads that dequeue the cells granted in cell time T-1 start in phases 0 to 3 of cell time T.
The head, length, head-queue and sent-count updates are all applied before the matcher's request step, which is
at phase 5 or later, so a granted cell is never seen as a head again (review finding R5). These phases count the
internal cell-time counter, while the interface counts phases at the tx pins.

The macros have no write mask, so an AXI write to a route word reads and rewrites that word in both copies.
Each read result is registered in a flop bank beside its macro, because the kit model does not hold its
output. The macros' timing models are typical only, so timing figures that rest on them are estimates,
and they carry a 10% derate. Their signal pins lie on the west edge on M4, and they obstruct M1 to M4. The
project writes behavioral models of the three macros.

6 Timing plan
=============

The timing target is SS (0.63 V, 100 C) with 5% OCV, 27 ps setup uncertainty (55 ps on axi_clk) and 8 ps
hold uncertainty, and hold is also checked at FF (0.77 V, 0 C). A core cycle is 909 ps, of which 882 ps remain after
the setup uncertainty. Standard cells may use SLVT for at most 32% of the cell count, and LVT and RVT freely.

The known long paths and their budgets are given below. None has been timed on a layout yet. The figures
will be in runs/.

.. table:: Long paths

   ====================  ================  ==========================================================
   Path                  Budget            Plan
   ====================  ================  ==========================================================
   select and charge     1 cycle           below-cap flags are registered and corrected for the
                                           charge of the same cycle, so the loop is a 12-bit
                                           round-robin pick and one increment
   report to selection   6 cycles from     input register, field capture, outstanding update, sum,
                         the rx pins       flags
   matcher               1 cycle a step    request, grant, accept, grant, accept, one step a cycle
                                           within the cell time
   SRAM read             1 cycle           macro clock to output 218 ps typical, 240 ps with the 10%
                                           derate (estimate), into a register beside the macro
   crossbar bus          1 cycle           register beside the serializer, up to 280 um of wire and a
                                           12-to-1 mux, into the egress register
   rx and tx ports       589 ps inside     one register at each pin
   AXI ports             918 ps inside     registers of the AXI slave near the north pins
   clk and axi_clk       1 core cycle      both directions, clock trees matched
   ====================  ================  ==========================================================

The link layer abuts the south edge and is given 320 ps of the cycle on each side. That leaves 909 - 320 =
589 ps inside the block, from an rx pin to its input register or from a tx output register to its pin. The AXI
registers of the management block sit deep inside it, so the AXI ports are given 900 ps of the 1,818 ps
axi_clk cycle, which leaves 918 ps inside. Resets, cell_sync and the test ports have 320 ps against their
clock in functional mode, and all ports have 3.0 ns against the 10 ns shift clock. Port delays count from the
mean clock arrival at the registers.

The SRAM read leaves 909 - 27 - 240 = 642 ps for the wire to the read register and its setup (estimate). The
address, data and enable pins need 50 ps of setup in the typical model (estimate), and they are driven from
registers beside the macro.

The crossbar buses carry 12 x 34 = 408 wires east to west through the south band. On all tracks of M4 and M6
(48 and 64 nm pitch) they would fill about 11 um of the band's height, and on M6 alone about 26 um. At S = 6,000 um2
the band is about 37 um high in the base outline and 30 um in the reduced one (section 7.1), and the south
pin field and the macro channels draw on the same tracks. The router's overflow in runs/ is the measure of this margin.

7 Floorplan
===========

7.1 Outlines
------------

Utilization is the standard-cell area, without taps and fill, over the core area minus the macro area. The core
is sized at RTL freeze from the measured standard-cell area S:

   core area = 19,312 + S / 0.42 um2, with the width 2.3 times the height

The core height is rounded to the 2.16 um grid, so that macros flush with the top edge have their pins on M4
tracks, and the core sits 2.16 um inside the die on each side. The reduced outline removes a north strip of 5%
of the die height, rounded up to the 2.16 um grid, and keeps the south, east and west edges. The floorplan and
pin scripts take the outline (base or reduced) as a parameter.

The worked example below is for S = 6,000 um2. The outlines of the hand-off use the S measured at RTL freeze
(see runs/).

.. table:: Outlines at S = 6,000 um2

   ==================================  ===============  ===============
   Figure                              Base             Reduced
   ==================================  ===============  ===============
   core (um)                           277.8 x 121.0    277.8 x 114.5
   die (um)                            282.1 x 125.3    282.1 x 118.8
   core area minus macros (um2)        14,288           12,488
   utilization                         42.0%            48.0%
   south band below the macros (um)    37.0             30.5
   ==================================  ===============  ===============

The reduced utilization is about S / (0.95 x core area - 19,312). It is 48% near S = 6,000 um2 and rises as S
falls, so it is measured on the reduced layout and compared with the specification's 48%.

7.2 Macro row
-------------

The 17 macros form one row along the north core edge, in link order from west to east. Each pair of cell
buffers faces its pins into one shared channel. Buffer 2k is mirrored (MY) so that its pins face east, and
buffer 2k + 1 keeps its pins on its west edge. The row is listed below from west to east.

.. table:: Macro row

   ========  ==============================================================
   Position  Macros
   ========  ==============================================================
   1         cell buffers 0 and 1
   2         descriptor SRAM of links 0 to 3
   3         cell buffers 2 and 3
   4         cell buffers 4 and 5
   5         both route table copies, stacked, and the descriptor SRAM of
             links 4 to 7
   6         cell buffers 6 and 7
   7         cell buffers 8 and 9
   8         descriptor SRAM of links 8 to 11
   9         cell buffers 10 and 11
   ========  ==============================================================

The row is 12 x 16.72 + 3 x 8.36 + 16.72 = 242.4 um wide and 84 um high, the stacked route tables matching a
buffer. At S = 6,000 um2 this leaves about 35 um of the core width for the channels and the gap of the AXI
block. Channels are for routing only (placement blockage), and macro signals leave over the macros on M5 to M7.
Global placement takes macros and blockages only as density, so the placement stage holds every standard cell
to the free rows by regions, one under the macro row and one for each free stretch of the row, before the
cells are legalized.

The south band holds each link's ingress, egress and buffer-side logic under that link's buffer and pins,
and the link selector, credit tracker and matcher at its center. The AXI slave and the register block sit at the north
center beside the route tables, near the AXI pins.

7.3 Pins
--------

The pins are placed by edge as listed below.

.. table:: Pin sides

   =====  =====  ====================================================================
   Edge   Pins   Ports
   =====  =====  ====================================================================
   south  816    rx and tx buses of the 12 links, 68 pins a link, link 0 at the west
                 end, in the link layer's pin order
   north  144    clk, axi_clk, rst_n, axi_rst_n (4), AXI4-Lite (106), scan_en,
                 test_mode, scan_in, scan_out (34)
   west   1      cell_sync_in, in the south part of the edge
   east   1      cell_sync_out, in the south part of the edge
   =====  =====  ====================================================================

Each link's 68 pins lie under that link's cell buffer. The pin order is the team's table written from the
link layer's port list (flow/pin_order.csv), which the pin script reads. South, east and west pins keep their exact
positions in both outlines. North pins keep their order and move down with the north edge.

7.4 Routing layers
------------------

Signals route on M1 to M7. M8 and M9 carry only the supply straps. The port nets of the north pins that
stand over the macro row keep to M6 and M7 with three times those layers' spacing, since their first cells
lie 80 to 90 um away and the Liberty views part from flat timing the more resistance and capacitance such a
port wire has.

8 Power grid and IR drop
========================

The rails on M1 and M2 follow the rows. Straps run on M8 and M9, with via stacks down to the rails and to the
macros' M4 supply pins, and the M9 straps are the block's supply pins. The core M8 straps end 160 nm short of
each SRAM, because a stack at an SRAM's edge ends in an M8 pad at that edge, and the kit's rules want 80 nm
between such a pad and the 80 nm end of a strap.

Static IR drop is at most 3% of the supply on each rail, 21 mV at the nominal 0.70 V. It is computed at the
workload's activity, with each fakeram_256x128 at 4 mW and each other macro at 1.5 mW, so the macros draw
12 x 4 + 5 x 1.5 = 55.5 mW. The block's power on the workload at TT is at most 144.0 mW, the goal of the
specification's limits from release 1.2 on. Register banks that hold in most cycles therefore stand behind
clock gates: those of the RTL's wrappers, and those that synthesis infers for banks of 4 to 32 flops that
share an enable. The SRAMs' clocks stay ungated.

The drops of the chip grid and the block grid add. The plan allocates 2% of the 3% to the block grid,
from its M9 pins to the cells, and 1% to the chip grid down to those pins. This is a planning figure, and the
integration notes give it for the chip team. The block's sign-off bar stays at the specification's 3%.

9 Scan
======

Full scan uses 16 chains from scan_in[i] to scan_out[i], stitched by location. Each chain lies in one clock
domain, so the axi_clk flops form separate chains. In shift both clock pins run at 100 MHz with scan_en and
test_mode high, and test_mode also enables every clock gate, those that synthesis infers included. The
spare flops stay off the chains. The chains and the scan ports are added after
synthesis and declared as inserted logic. The chain lengths come from the scan insertion run (see runs/). The
reduced outline keeps the chains of the base outline (section 11), so one set of test patterns serves both.
Synthesis may let a register store the complement of its RTL value, so the chain table gives the stored
polarity of every flop, which test patterns must apply.

10 RTL freeze
=============

The RTL was frozen at commit c680b2d, whose last RTL change is commit 4844166. From then on an RTL change
needs a reason from a sign-off or flow report, a review finding or a failing test, and cites it in its
commit. The outlines were derived from a placed standard-cell area of 14,088 um2 (section 7), and the
frozen RTL places at 42.2% in the base outline (run 9), so they stand. Coverage joins the checks of every
landing. Release 1.2 changed one module after the freeze: the register block's counters take clock gates,
because the gating coverage report showed none of their 2,336 flops behind a gate, and the new text is proved
equal to the frozen one register by register (run 14).

Release 1.1 changes synthesis alone, which no longer spends an inverter behind every register output that
logic reads as Q (run 12). The RTL and both outlines stand, so utilization falls with the recovered area.

11 Late change
==============

The reduced outline is built as a late change of the base layout, so that its logic and its test patterns are
those of the base hand-off. Its floorplan reads the base outline's routed netlist instead of the synthesized
one and takes out every buffer, the clock trees and hold buffers included. The logic that remains, with the
scan chains as stitched in the base outline, is kept as it is, and the later stages may only size cells and
add buffers. Placement starts from the places of the base layout. The macro row and everything beside it
move down with the north edge, and the rows under the macro row are squeezed into the lower core by the ratio
of the two south bands (0.88). The clock trees, timing repair and routing are then built anew.

The reduced outline is judged with a sign-off configuration of its own. It holds the logic and the pin order
of every edge to the base layout, and its die area to 52,289 um2, the base outline less the north strip.

12 Metal-only ECO
=================

Release 1.3 adds LINK_OFF (bit 25 of LINK_CFG[*e*], reset 0) to both layouts of release 1.2 by changing metal
and via layers alone, with the spare cells that release 1.2 placed. The field is a disable bit, because
software of release 1.2 writes whole LINK_CFG words with the unlisted bits at 0, and with it at 0 the block
behaves as release 1.2. The sources of release 1.2 stay as they are. The RTL, model and testbench change is a
patch in ``eco/`` that the build applies to a copy, and the ECO is a stage on the rebuilt release 1.2
database, which must have the final DEF digests of run 14.

The link selector's open set is masked one stage ahead of its pick-and-charge loop, at the register
stage_open, so that the loop gets no new gate. Release 1.2 leaves 59.7 ps to 112.8 ps of setup slack at SS at
the D pins of stage_open, and more at the inputs of the gates before them, so each link's mask is an OR
folded into the input of the gate before stage_open[*e*] that keeps the most slack once the spare gate and
its detour are paid. A link whose stage_open stores the complement takes an AND in its place. Every
selection from the clk cycle in which s_axi_bvalid of the write rises sees the new value, a latency of zero
cycles from the response and well within one cell time.

Each LINK_OFF bit is a spare flop beside the decode of its link. Its next state is written in a few spare
gates as reset_n & (load | hold), with load = cfg_write & strobe 3 & data 25 & decode and hold = ~write &
off, so that cfg_write, the latest input, passes two gates. The field reads back through a registered copy,
link_cfg[15], which takes LINK_OFF of the decoded link in each cycle, as the copy of the other fields does.
Reading the bits themselves in the gather cycle would save one flop, but that form missed setup by about 400
ps in the spare cells' places (a trial route of that form in run 16), so the registered form is built. The 13 new flops
join the scan chains, each between two ungated flops of one chain, so that no new hop crosses clock
branches.

The patch uses 169 of the 900 spare cells (section 12 of the integration notes) and changes the masks of
M2 to M7 and V1 to V6. The reduced layout takes the same named patch as the base layout, and the mask points
are chosen by the worse slack of the two.

.. _Sandbar-FE interface: interface.rst
