.. ----------------------------------------------------------------------------
.. integration.rst  Notes for placing the slice in the chip
.. ----------------------------------------------------------------------------

============================
Sandbar-FE integration notes
============================

1 Design
========

Sandbar-FE is one of the 16 switching slices of the fabric element chip. It is delivered as one flat hard
block, ``sandbar_fe``, in ASAP7 at 1.1 GHz. The link layer abuts its south edge, the management and statistics
block lies to the north, and the neighboring slices abut its west and east edges. The ports and what is seen
at them are specified in `Sandbar-FE interface`_, and the sizes, floorplan and clocking in
`Sandbar-FE plan`_.

2 Outlines
==========

Two outlines are delivered. The base outline is for the current full-chip integration. The reduced outline
is for the stepping in which the management and statistics block grows, and it gives that block a strip of 5%
of this block's height along the north edge. The table below gives what changes between them.

.. table:: Base and reduced outlines

   ===========================  ============================  =======================================
   Item                         Base                          Reduced
   ===========================  ============================  =======================================
   die width                    set at RTL freeze             same
   die height                   set at RTL freeze             base less the north strip, 5% of the
                                                              die height rounded up to 2.16 um
   south, east and west pins    placed                        same positions
   north pins                   placed                        same order, moved down with the edge
   macro row                    along the north core edge     along the new north core edge
   logic                        frozen netlist                same, apart from buffering and sizing
   placement, tree, routing     built                         built again
   utilization                  42%                           about 48%
   ===========================  ============================  =======================================

The outline sizes follow the standard-cell area measured at RTL freeze and are taken from the run record
(see runs/). As an example, a standard-cell area of 6,000 um2 gives a die of 282.1 x 125.3 um in the base
outline and 282.1 x 118.8 um in the reduced one. Both outlines are released only when a comparison of their
pins shows the south, east and west pins identical.

3 Pins
======

The pin sides and the order rule of each edge are given below.

.. table:: Pin sides

   =====  ==========================================  ===============================================
   Edge   Ports                                       Order
   =====  ==========================================  ===============================================
   south  rx_data, rx_start, rx_valid, tx_data,       link 0 at the west end, link 11 at the east end,
          tx_start, tx_valid (816 pins)               68 pins a link in the link layer's pin order
   north  clk, axi_clk, rst_n, axi_rst_n, s_axi_*,    fixed order, positions follow the north edge
          scan_en, test_mode, scan_in, scan_out
          (144 pins)
   west   cell_sync_in                                south part of the edge
   east   cell_sync_out                               south part of the edge
   =====  ==========================================  ===============================================

The south order is kept in one table written from the link layer's port list (flow/pin_order.csv). A change
of the link layer's pin order is made in that table, and both outlines are then built again. South, east and
west pins do not move between the outlines, so the link layer and the neighboring slices connect to either
one unchanged.

4 Clocks
========

axi_clk is divided from the source of clk by the chip clock generator, so its rising edges fall on every other
rising edge of clk. Every path between the two clocks is timed at one core cycle (909 ps) in both directions,
and the block has no synchronizer between them. Inside the block the insertion delay of the axi_clk tree is
matched to that of the clk tree. The skew between the two clock pins is not in the block's budget, so the chip
tree must deliver both clocks with matched arrival at the north pins.

The AXI4-Lite ports are timed against axi_clk itself. The management block must therefore launch and capture
them on axi_clk, not on clk. Port budgets count from the mean clock arrival at the block's registers. The
Liberty views carry the insertion delay of each clock, so that the chip tree can be balanced to those
registers.

5 Resets
========

Each domain has a reset of its own, asserted and released synchronously to that domain's clock, and either may be
asserted alone. A pulse of a single cycle resets the whole domain, and all registers of a domain have left
reset by the fourth cycle after its pin is released. The
behaviour of each case is specified in `Sandbar-FE interface`_, Section 2.1 for the clk domain and Section 2.2
for the axi_clk domain. The points below matter to the chip.

- The route tables are SRAM contents. Reset does not initialise them, and software writes them before any
  traffic.
- After a reset of the clk domain each tx link discards the reports of the first 8 cell times and waits for
  the next report from the neighbor before it sends, so it sends no data cell for about 10 cell times.
  A link whose far end sends no reports, such as a traffic manager, needs its CREDIT_EN bit cleared again
  after each such reset, because the bit resets to enabled.
- During a reset of the clk domain the AXI slave accepts no address, and an access already accepted completes
  with SLVERR if the reset reached it first.

6 Cell-time sync
================

cell_sync_out of each slice drives cell_sync_in of its east neighbor through the abutting pins. The westmost
slice takes the chip's cell-time pulse, one cycle long in the last cycle of each cell time, and without it the
slices' counters run free. Each slice copies the pulse to its output two cycles later, so its cell time lags
that of its west neighbor by two cycles, and the eastmost slice lags the westmost by 15 x 2 = 30 cycles. Both
ends of the chain link are registers at the pins, and the chip times the path between slices with the
slices' timing models.

7 Port budgets
==============

The budgets below are input and output delays outside the block. Minimum delays are 0 ps on all ports.

.. table:: Port budgets

   =========================================  ========  ===========  ===========  ============
   Ports                                      Clock     Input (ps)   Output (ps)  Inside (ps)
   =========================================  ========  ===========  ===========  ============
   rx_*, tx_*                                 clk       320          320          589
   s_axi_*                                    axi_clk   900          900          918
   rst_n, cell_sync_in, cell_sync_out,        clk       320          320          589
   scan_en, test_mode, scan_in, scan_out
   axi_rst_n                                  axi_clk   320          \-           1,498
   all ports, shift mode                      10 ns     3,000        3,000        7,000
   =========================================  ========  ===========  ===========  ============

Inputs are driven by a BUFx2_ASAP7_75t_R. Outputs drive 4 fF, the AXI outputs 8 fF, and all outputs 8 fF in
shift mode. The link layer's register, pin and wire must fit in its 320 ps on each side.

8 Scan
======

Full scan uses 16 chains, from scan_in[i] to scan_out[i], stitched by location and each within one clock
domain. All scan ports are on the north edge, and the chain lengths are listed in the scan insertion run
(see runs/). The two modes are set by the pins below.

.. table:: Modes

   ======  =======  =========  =======================================================
   Mode    scan_en  test_mode  Clocks
   ======  =======  =========  =======================================================
   func    0        0          clk 1.1 GHz, axi_clk 550 MHz
   shift   1        1          clk and axi_clk at 100 MHz, clock gates enabled
   ======  =======  =========  =======================================================

9 Supplies
==========

The supplies VDD and VSS are brought in on the block's M9 straps, which are its supply pins. Signals inside the
block route on M1 to M7, and M8 and M9 carry only the block's supply straps. The chip grid connects to the M9
straps from above.

The static IR drop of the chip grid and that of the block add at each cell. The plan shares the drop on each
rail as below. This is the plan's allocation, a planning figure, and not a measured one.

.. table:: IR-drop allocation (plan's allocation)

   ============  ===================================  =========  ==================
   Level         Path                                 Share      At 0.70 V
   ============  ===================================  =========  ==================
   chip grid     bumps to the block's M9 pins         1%         7 mV
   block grid    M9 pins to cell and macro pins       2%         14 mV
   total                                              3%         21 mV
   ============  ===================================  =========  ==================

The block's sign-off measures the drop inside it with the supply held at its M9 pins, against the specification's
bar of 3%, and the plan aims at 2%. The chip team holds the drop at the block's pins to 1%. The macros draw
55.5 mW. The standard-cell power comes from the workload run and has not been measured yet.

10 Hand-off views
=================

Each outline is delivered with the views listed below, which the Makefile builds from the routed layout.

.. table:: Hand-off views

   ================  ==============================================================
   View              Content
   ================  ==============================================================
   GDS               full layout, standard cells and macros merged
   routed netlist    Verilog netlist of the routed block
   LEF               abstract with outline, pins, M9 supply pins and obstructions
   Liberty           timing model at SS (0.63 V, 100 C) and at FF (0.77 V, 0 C)
   SPEF              parasitics extracted from the routed block
   SDC               functional and scan shift constraints
   ================  ==============================================================

.. _Sandbar-FE interface: interface.rst
.. _Sandbar-FE plan: plan.rst
