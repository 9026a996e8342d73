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
   die (um)                     353.916 x 155.520             353.916 x 147.744
   die area (um2)               55,041                        52,289
   south, east and west pins    placed                        same positions
   north pins                   placed                        same order, moved down with the edge
   macro row                    along the north core edge     along the new north core edge
   logic                        frozen RTL, synthesized       the base layout's, buffers placed anew
   scan chains                  stitched by location          the base layout's chains
   placement, tree, routing     built                         built again from the base places
   utilization, placed          36.7%                         41.3%
   utilization, routed          39.2%                         43.0%
   ===========================  ============================  =======================================

Utilization is the standard-cell area, without taps and fill, over the core area less the macros. The reduced
outline is the base one less a north strip of 7.776 um (5% of the die height, rounded up to the 2.16 um
grid), and its sign-off checks that its logic and its pin order on every edge are those of the base layout.
The pins of the two outlines are compared by a script of the project (``make check-pins``), which finds the
south, east and west pins identical and the north pins in the same order. The utilization and port timing in
this document are those of release 1.4 (run 19), as are the clock, scan and supply figures, unless a section
names another release. Releases 1.1 and 1.2 recovered standard-cell area in synthesis and kept both outlines, so utilization
fell from the 42.1% and 47.0% placed of release 1.0.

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
and the block has no synchronizer between them. The two clocks must therefore come from one source in fixed
phase, with the rising edge of axi_clk on a rising edge of clk, and the chip tree must deliver them to the
north pins with matched arrival. The skew between the two clock pins is not in the block's budget.

Inside the block both trees start at their pins, and the insertion delay of the axi_clk tree is matched to
that of the clk tree. The table below gives the mean arrival at the registers, measured from the clock pin,
as sign-off reports it. The chip tree is balanced to these figures, which the Liberty views also carry in
their arcs.

.. table:: Clock arrival at the registers (run 19, sign-off's figures)

   ========  ======  ==============  ==============  ==============================
   Clock     Corner  Base (ps)       Reduced (ps)    Registers
   ========  ======  ==============  ==============  ==============================
   clk       SS      256.8           260.8           19,361
   clk       FF      155.4           160.7
   axi_clk   SS      256.4           260.5           106
   axi_clk   FF      147.5           147.2
   ========  ======  ==============  ==============  ==============================

Most registers are clocked through a clock gate, which the tree counts as part of itself, so these figures
include the gates' delays. The arrival at the registers spreads by 30 ps in the base outline and 31 ps in the
reduced one, and the registers at the ports lie within 9 ps and 14 ps of the mean.

The AXI4-Lite ports are timed against axi_clk itself. The management block must therefore launch and capture
them on axi_clk, not on clk. Port budgets count from the mean clock arrival at the block's registers.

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
- During a reset of the clk domain the AXI slave accepts no address. An access accepted at or before the
  rising edge of clk that ends cycle *p*, the first cycle in which rst_n is low, completes with SLVERR if the
  reset reached it first, and one accepted later is done after the reset with its own response.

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

7.1 Port timing
---------------

The table below gives the worst slack of each port group under these budgets, from the Liberty views in a
one-instance wrapper, at SS for setup and at FF for hold. Flat timing of the routed netlist with its parasitics
agrees with the views within 3.82 ps on every port of both outlines (``make check-views``, whose limit is
5 ps). The largest differences are at the scan inputs above the macro row, whose port wires run 80 to 90 um
on M6 and M7 to their first cells; there the views read up to 3.82 ps less setup slack and 3.33 ps more hold
slack than flat timing. Each slack is what is left inside the
block once the outside has used its whole budget, so a chip path that uses less of its budget gains the
difference.

.. table:: Port slack under the budgets (run 19, Liberty views)

   ====================  ========  ==================  ==================  ==================  ==================
   Ports                 Clock     Setup SS, base      Setup SS, reduced   Hold FF, base       Hold FF, reduced
                                   (ps)                (ps)                (ps)                (ps)
   ====================  ========  ==================  ==================  ==================  ==================
   rx_*                  clk       172.0               182.2               23.4                11.5
   tx_*                  clk       149.5               129.1               42.3                31.3
   s_axi_* inputs        axi_clk   604.6               589.7               18.4                13.5
   s_axi_* outputs       axi_clk   584.2               533.4               39.9                38.6
   rst_n                 clk       323.9               316.8               35.3                35.8
   axi_rst_n             axi_clk   1231.3              1256.0              30.6                19.6
   cell_sync_in          clk       277.4               196.8               53.2                93.9
   cell_sync_out         clk       303.3               319.2               52.6                41.6
   scan_in               clk       284.2               264.0               27.5                18.5
   scan_out              clk       199.3               180.9               38.5                31.1
   ====================  ========  ==================  ==================  ==================  ==================

Hold at FF is met at every port with the minimum delays of 0 ps outside. scan_en and test_mode are held by
case analysis in functional mode and are not timed there.

8 Scan
======

Full scan uses 16 chains, from scan_in[i] to scan_out[i], each within one clock domain. Fourteen chains hold
1,284 clk flops and chain 15 holds 1,285, and chain 8 holds the 105 axi_clk flops, 19,366 flops in all. Each
chain starts at a flop that no clock gate drives. The 75 spare flops of section 12 are on no chain. The
chains are stitched by location in the base outline, and the reduced outline keeps them, so one set of test
patterns serves both. The flops have only an inverted output, so the data is inverted at every stage of a
chain. All scan ports are on the north edge. The two modes are set by the pins below.

.. table:: Modes

   ======  =======  =========  =======================================================
   Mode    scan_en  test_mode  Clocks
   ======  =======  =========  =======================================================
   func    0        0          clk 1.1 GHz, axi_clk 550 MHz
   shift   1        1          clk and axi_clk at 100 MHz, clock gates enabled
   ======  =======  =========  =======================================================

The shift constraints hold scan_en at 1 by case analysis, so that every flop takes its scan input. test_mode
is high for the whole test, but it is a static input in these constraints and gets no case value. The kit's
clock gate cell (ICGx1_ASAP7_75t_R and its sizes) passes no rising edge in OpenSTA when its test enable is
held at 1, and every clock gate takes test_mode as its test enable, so a case value would leave every register
behind a clock gate without a clock in an OpenSTA-based timer. test_mode instead has the input budget of the
other shift-mode ports, and its paths to the test enables of the clock gates are timed like any other input.
Every register behind a clock gate is thus timed in shift mode, and ``make check-views`` counts the registers
that the hand-off shift constraints leave without a clock in OpenROAD and fails on any.

Synthesis lets a register store the complement of its RTL value where that saves a gate, and 6,183 of the
19,392 flops on the chains do. Such a flop takes the complement of its reset value, and the bit that it shifts is the
complement of the RTL value. The chain table of each outline, ``build/base/scan_chains.tsv`` (the reduced
outline's is the same), gives for every flop its chain, clock, position, instance and stored polarity
(``value`` or ``complement``), and test patterns must apply that polarity.

Release 1.3 puts its 13 new flops, spare flops of section 12, into the chains in metal, each between two
ungated flops of one chain (``eco/link_off_scan_hops.tsv``). Chains 6 and 13 then hold 1,285 flops, chains
11 and 12 hold 1,286, chain 7 holds 1,287 and chain 10 holds 1,288, 19,379 flops in all, and a chain takes
1,288 shift cycles to load (12.9 us at 100 MHz). The chain table of each ECO layout,
``build/eco/base/scan_chains.tsv``, names the new flops by their spare instances, with the LINK_OFF register
and the stored polarity of each from ``eco/link_off_pairing.tsv``: every new flop stores the value of its
register.

``make scan-sim`` first resets the routed netlist of each outline functionally and holds every flop whose RTL
reset value is known (8,824 flops, and 85 registers joined into them) to that value and its stored polarity.
It then simulates a shift through every chain with test_mode high, which opens every clock gate. A chain takes
1,286 shift cycles to load, which is 12.9 us at 100 MHz.

9 Supplies
==========

The supplies VDD and VSS are brought in on the block's M9 straps, which are its supply pins. Signals inside the
block route on M1 to M7, and M8 and M9 carry only the block's supply straps. The chip grid connects to the M9
straps from above. The straps run north to south over the core, and their positions are the same in both
outlines, as given below with x measured from the die's west edge.

.. table:: Supply pins on M9

   ======  ==========  ==========  =========  =======  ==========================================
   Net     First x     Width       Pitch      Count    Extent in y
           (um)        (um)        (um)
   ======  ==========  ==========  =========  =======  ==========================================
   VSS     4.38        0.96        4.32       81       core, 2.12 to 153.37 (base), 144.73 (reduced)
   VDD     6.54        0.96        4.32       80       core, 2.15 to 153.37 (base), 144.73 (reduced)
   ======  ==========  ==========  =========  =======  ==========================================

Each VDD strap thus stands 1.2 um east of a VSS strap. The M8 straps under them run east to west at a pitch of
10.8 um, join the M9 straps of each net and are not pins.

The static IR drop of the chip grid and that of the block add at each cell. The table below gives the block's
own drop, measured by sign-off with the supply held at its M9 pins on the workload's power, and what is left of
the specification's 3% per rail for the chip grid down to those pins. The plan's allocation was 2% for the
block and 1% for the chip.

.. table:: Static IR drop per rail (run 19, sign-off)

   ======  ==============  ==============  ==========================================
   Rail    Base            Reduced         Left to the chip grid, of 3%
   ======  ==============  ==============  ==========================================
   VDD     1.11%           1.01%           1.89% (base), 1.99% (reduced)
   VSS     0.35%           0.34%           2.65% (base), 2.66% (reduced)
   ======  ==============  ==============  ==========================================

The block draws 139.7 mW in the base outline and 139.5 mW in the reduced one on the workload at TT, the
corner of sign-off's power check, of which sign-off gives 109.5 mW to the SRAMs (release 1.1: 149.7 mW and
151.4 mW). Clock gates remove 59% of the flops' clock edges on that workload. The SRAM views are typical only, so the macros' power and
the drop near them are estimates.

10 Hand-off views
=================

Each outline is delivered with the views listed below. ``make views`` writes them from the routed layout of
both outlines, into ``build/base/views/`` and ``build/reduced/views/``, and ``make signoff`` builds them
before it judges each outline.

.. table:: Hand-off views

   ======================  ==========================  ===================================================
   View                    File                        Content
   ======================  ==========================  ===================================================
   GDS                     sandbar_fe.gds              full layout, standard cells merged, SRAMs as empty
                                                       cells of their kit names
   routed netlist          sandbar_fe.v                Verilog netlist of the routed block, without taps
                                                       and fill
   LEF                     sandbar_fe.lef              abstract with outline, pins, M9 supply pins and
                                                       obstructions
   Liberty                 sandbar_fe_ss.lib,          timing model at SS (0.63 V, 100 C) and FF
                           sandbar_fe_ff.lib           (0.77 V, 0 C), each written with its corner alone
   SPEF                    sandbar_fe_ss.spef,         parasitics extracted from the routed block
                           sandbar_fe_ff.spef
   SDC                     sandbar_fe_func.sdc,        functional and scan shift constraints
                           sandbar_fe_shift.sdc
   ======================  ==========================  ===================================================

The Liberty views are written from the functional constraints without the drivers of the inputs, which would
otherwise count into every arc. ``make check-views`` times each view in a one-instance wrapper and compares
the port slacks with flat timing of the routed netlist, and holds the LEF pins to the layout's. Run 14 found
every port within 2.8 ps in the base outline and 3.7 ps in the reduced one (the scan inputs) and all 964 pins
of each outline equal.

The SDC files are the block's own constraints, for timing the routed netlist flat. Their port budgets refer
to the clock pins of registers inside the block, which a chip netlist holding the Liberty cell does not
have, so the chip takes the budgets of section 7 into its own constraints instead.

11 Caveats
==========

- Software sets each link's credit window W for the link's delay: W covers a delay of up to 8W - 25
  cycles each way (23 cycles at the reset value, W = 6) against a neighbor that is a Sandbar-FE
  (`Sandbar-FE interface`_, Section 6.2). A W of 1 to 3 covers no link.
- The SRAM views are typical only. The constraints derate the SRAMs' delays by 10% early and late at both
  corners, and paths through the SRAMs, the macros' power and the drop near them remain estimates.
- The Liberty views model the functional mode. Shift mode is timed flat at 100 MHz and has no view of its
  own. With test_mode timed as in section 8, run 19 found 6.51 ns of setup slack in the base outline and 6.52 ns in the reduced one.
- The timing views take no credit for the clock path that a port's reference register shares with the
  register behind an output. In run 10 flat timing with that credit was up to 38 ps better on outputs at SS,
  so the views are pessimistic there; runs 12 and 14 did not measure it again.

.. _Sandbar-FE interface: interface.rst
.. _Sandbar-FE plan: plan.rst

12 Spare cells
==============

Both outlines carry the same 900 spare cells for changes in metal alone, in 75 clusters on a grid of 18.6 um
over the standard-cell area, so that no standard cell lies more than about 30 um from one. The table below
gives one cluster. Instances are named ``spare_N_ROLE`` (for example ``spare_12_nand_0``), inputs are tied to
the cluster's own tie cells, outputs are open, and every spare cell is fixed.

.. table:: One spare cluster

   ============  ======================  ==============================================================
   Role          Cell                    Connections
   ============  ======================  ==============================================================
   nand_0, 1     NAND2xp5_ASAP7_75t_R    inputs high
   nor_0, 1      NOR2xp67_ASAP7_75t_R    inputs low
   aoi           AOI21xp5_ASAP7_75t_R    inputs low
   oai           OAI21xp5_ASAP7_75t_R    inputs high
   inv           INVx1_ASAP7_75t_R       input low
   buf           BUFx2_ASAP7_75t_R       input low
   mux           AO22x1_ASAP7_75t_R      inputs low, a 2:1 multiplexer with the inverter on its select
   flop          SDFHx1_ASAP7_75t_R      CLK on clk (in the clock tree), D, SE and SI low
   tie_low       TIELOx1_ASAP7_75t_R     drives the cluster's low inputs
   tie_high      TIEHIx1_ASAP7_75t_R     drives the cluster's high inputs
   ============  ======================  ==============================================================

The spare flops are on no scan chain, so a change that uses one leaves the chain order and the test patterns
as they are. A change that puts a spare flop on a chain must add it to the chain table.

Release 1.3 uses 169 of these cells for LINK_OFF (section 13) and leaves 731 for later changes, as the table
below gives by cell. The tie cells are all left in place, since the patch takes its constants from the tie
nets of the clusters that it uses.

.. table:: Spare cells after release 1.3 (both outlines)

   ======================  ======  ======
   Cell                    Used    Left
   ======================  ======  ======
   AO22x1_ASAP7_75t_R      29      46
   AOI21xp5_ASAP7_75t_R    14      61
   BUFx2_ASAP7_75t_R       29      46
   INVx1_ASAP7_75t_R       12      63
   NAND2xp5_ASAP7_75t_R    25      125
   NOR2xp67_ASAP7_75t_R    32      118
   OAI21xp5_ASAP7_75t_R    15      60
   SDFHx1_ASAP7_75t_R      13      62
   TIEHIx1_ASAP7_75t_R     0       75
   TIELOx1_ASAP7_75t_R     0       75
   ======================  ======  ======

The buffers are the scarcest cell near the register block, where the 12 LINK_OFF bits sit beside the decode
of their links. A later change there should count on the inverting gates and the multiplexers.

13 Release 1.3
==============

Release 1.3 adds one field to LINK_CFG[*e*] in metal and via layers alone. The field is given in section 8
of the interface.

.. table:: LINK_OFF

   ======  =========  =====  ================================================================================
   Bits    Field      Reset  Description
   ======  =========  =====  ================================================================================
   25      LINK_OFF   0      At 1 the link selector never chooses tx link *e*. A cell whose reachable links
                             are all off or full is dropped and counted in RX_DROPPED. Queued cells still
                             drain.
   ======  =========  =====  ================================================================================

Software of release 1.2 writes bit 25 as 0 and keeps every link on. s_axi_wstrb[3] writes LINK_OFF together
with CREDIT_EN. Every link selection from the clk cycle in which s_axi_bvalid of the write rises sees the new
value. The ports, pins, outline, cells and places of both layouts are those of release 1.2, so the LEF
abstracts have the pins of release 1.2 (``make eco-lef-pins``), and a chip that holds release 1.2 takes
release 1.3 with new masks for M2 to M7 and V1 to V6 alone. The table below gives the port slacks of the ECO
layouts under the budgets of section 7, from their Liberty views as in section 7.1.

.. table:: Port slack of the release 1.3 layouts (run 16, Liberty views)

   ====================  ========  ==================  ==================  ==================  ==================
   Ports                 Clock     Setup SS, base      Setup SS, reduced   Hold FF, base       Hold FF, reduced
                                   (ps)                (ps)                (ps)                (ps)
   ====================  ========  ==================  ==================  ==================  ==================
   rx_*                  clk       173.3               144.9               24.6                28.5
   tx_*                  clk       133.2               158.7               35.2                15.7
   s_axi_* inputs        axi_clk   607.5               577.5               15.9                15.1
   s_axi_* outputs       axi_clk   582.2               610.0               38.6                28.5
   rst_n                 clk       316.6               314.7               34.0                37.3
   axi_rst_n             axi_clk   1233.7              1227.9              26.6                26.0
   cell_sync_in          clk       280.2               304.7               51.6                46.0
   cell_sync_out         clk       320.2               370.9               47.5                26.1
   scan_in               clk       245.8               221.0               30.1                34.3
   scan_out              clk       123.7               195.9               48.2                25.4
   ====================  ========  ==================  ==================  ==================  ==================

The slacks equal those of release 1.2 (section 7.1) within 0.6 ps. The view check of each ECO layout agrees with flat timing within 3.8 ps on every port.

