.. ----------------------------------------------------------------------------
.. 16_link_off_eco.rst  LINK_OFF in metal only, release 1.3 of both outlines
.. ----------------------------------------------------------------------------

=========================================
Run 16: LINK_OFF in metal only (ECO 1.3)
=========================================

1 Change
========

Release 1.3 adds LINK_OFF (bit 25 of LINK_CFG[*e*], reset 0) to both release 1.2 layouts, built from their
spare cells and wired in metal and via layers alone. The RTL, model and testbench change is the pair of
patches in ``eco/``, which ``scripts/eco_src.py`` applies to a copy of the release 1.2 sources in
``build/eco/src``; ``rtl/``, ``tb/``, ``model/``, ``constraints/``, the release 1.2 flow scripts and the two
release 1.2 sign-off configurations are unchanged. The ECO stage starts from each outline's final DEF as
``make`` rebuilds it from the frozen sources and stops unless the DEF has the digest of run 14 (base
ab1c3a2528a3bec4b000691fb368c746, reduced 4ed047a9c1bfca4c14f50add242c5e8e). A clean checkout of commit
956beb9 rebuilt both digests.

2 Mapping
=========

``scripts/eco_patch.py`` maps the change onto the spare cells of the base layout and writes the patch table
(585 connections), the pairing list and the scan hops. Every net that the patch taps is found by its
function, evaluated from the Liberty functions of the cone behind it, and only where the reduced layout has
the same driving cell on a net of the same function. The main choices:

- Each link's mask is an OR (an AND where stage_open stores the complement) folded into the input of the gate
  before stage_open[*e*] with the most slack once the spare gate and its wires are paid. Release 1.2 leaves
  59.7 ps to 112.8 ps of setup slack at SS at the stage_open D pins, and the masks take inputs with 105 ps to
  176 ps. The estimate charges the detour of the wire and the weaker drive of the spare gate on its way back
  (1.5 ps/um), and takes the worse of the two outlines. The pick-and-charge loop gets no gate.
- Each LINK_OFF bit sits in a spare cluster beside the decode flop of its link, with its next state in eight
  spare gates. The strobe, the strobe with data bit 25, and cfg_write reach the 12 bits through buffer trees
  of four buffers each.
- The field reads back through the registered copy link_cfg[15]. The combinational form (the bits ANDed with
  the decode in the gather cycle) needs one flop less, but a trial route of it missed setup at SS by about
  400 ps, so the registered form is built and the RTL patch is written that way.
- The 13 new flops join the chains between two ungated flops each, so that no new hop crosses clock
  branches.

What failed on the way, each found by the report named:

.. table:: Failures on the way to the final patch

   ===============================================  ====================================  ===========================================
   Failure                                          Found by                              Fix
   ===============================================  ====================================  ===========================================
   A decode tap on an INVx1 slowed the counters'    flow setup report: +3.4 ps at         taps only on drivers of strength 3 or more
   read path behind the same decode                 link_count[101]/D
   End-of-line spacing on M2 between a tie and      router, 3 markers                     B1 and B2 of the OR gate share one net
   the mask net on adjacent pins
   Read-back and mask wires on one spare BUFx2      slew limit, 342 ps against 320 ps     per term, the inverter or the buffer,
   and an INVx1                                                                           whichever is less loaded; a repeater where
                                                                                          a pair output runs past 80 um
   Buffers reserved beside every bit left the       setup at SS on the LINK_OFF flops,    buffers placed toward the masks instead
   write trees too few, farther buffers             -29.7 ps
   A mask on an HB1xp67 hold buffer in the          reduced layout, -8.7 ps at            masks placed by the worse slack and detour
   reduced layout                                   stage_open[11]                        of both outlines
   A short and spacing against held wiring in the   router, 4 markers                     held nets of the cells beside a marker are
   reduced layout                                                                         freed and routed again (53 nets)
   The strobe tree's centre buffer took its own     sign-off's structure check (a loop    the centre buffer keeps the strobe
   branch net                                       of two buffers)
   Patched synthesis stored 1,816 registers at      sign-off's equiv check, 5,864 next    the patched RTL is synthesized -like the
   the other polarity                               states                                release run (``tools/synth_like.tcl``)
   ===============================================  ====================================  ===========================================

Holding M6 and M7 was tried: with the patch routed on M2 to M5 the base layout kept +9.3 ps of setup at SS but
broke the slew limit on one or two read-back and mask wires (up to 338 ps), so the patch routes on M2 to M7.
M1 and V0 stay unchanged in both layouts.

3 Results
=========

The ECO stage routed 312 changed nets in each layout on M2 to M7 with every other wire held (base 17 s,
reduced 83 s, 8 threads). In the reduced layout the first route left four markers against held wiring, and
the 53 held nets of the cells beside them were freed and routed again, which left none. Both layouts then went
through the release 1.2 final stage, GDS merge and views unchanged. A clean checkout of commit 956beb9
built everything from the sources (``make OUTLINE=... final``, then the ECO layouts with their views, 8
threads, about 25 minutes), and was brought to commit 6679bea, which changes no stage input. The whole
sign-off command then ran on each ECO layout with ``--record`` and its own configuration, one after the
other (``make OUTLINE=... BUILD_DIR=build/eco/OUTLINE SIGNOFF_FLAGS=--record signoff-run``). A first try
ran both side by side and the base run was stopped by the kernel for want of memory; it was run again
alone.

.. code-block:: text

   base ECO     SIGNOFF PASS sandbar_fe-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults,
                record (18 figures written to runs/signoff.csv)
   reduced ECO  SIGNOFF PASS sandbar_fe-reduced-eco: 29 passed; not applicable: antenna, rebuilt, levels,
                faults, record (18 figures written to runs/signoff.csv)

   PASS  frozen   5 of 5 items passed   base_layers, clock_tree, ports, pins, outline: 0 changes (each layout)
   PASS  equiv    6 of 6 items passed   against the patched synthesized netlist
   PASS  goals    cells added, removed, moved and resized 0 (at most 0)

The table gives release 1.2 (run 14) against the ECO layouts. Timing, power, IR drop, wire length and DRC are
sign-off's; the slack through the patch and into the new scan hops is the flow's final report
(``make eco-timing``, OpenROAD timer, one corner and mode a session), and for release 1.2 the worst slack at
the stage_open D pins that the masks cut into.

.. table:: Release 1.2 against release 1.3

   ================================================  ==============  ==============  ==============  ==============
   Figure                                            Base 1.2        Base 1.3        Reduced 1.2     Reduced 1.3
   ================================================  ==============  ==============  ==============  ==============
   spare cells used, of 900                          0               169             0               169
   largest distance, used spare to fan-in/fan-out    \-              137.3 um        \-              134.6 um
   cells added, removed, moved, resized              \-              0, 0, 0, 0      \-              0, 0, 0, 0
   nets rerouted (sign-off)                          \-              310             \-              359
   masks changed                                     \-              12              \-              12
   setup slack at SS, func, overall                  +46.2 ps        +35.0 ps        +49.5 ps        +48.4 ps
   setup slack at SS, func, through the patch        +59.7 ps        +16.8 ps        +89.7 ps        +25.4 ps
   hold slack at FF, func, overall                   +9.9 ps         +9.9 ps         +9.8 ps         +9.8 ps
   hold slack at FF, through the patch               \-              +15.2 ps        \-              +19.7 ps
   setup slack at SS, shift, overall                 +6.51 ns        +6.51 ns        +6.54 ns        +6.54 ns
   hold slack at FF, shift, into the new hops        \-              +15.2 ps        \-              +19.7 ps
   power on the workload at TT                       139.5 mW        139.5 mW        139.3 mW        139.3 mW
   static IR drop, VDD and VSS                       0.66%, 0.52%    0.66%, 0.52%    0.79%, 0.59%    0.79%, 0.59%
   wire length M1 to M7                              839,907 um      844,256 um      854,195 um      858,795 um
   DRC markers judged                                0               0               0               0
   ECO stage run time (8 threads)                    \-              17 s            \-              83 s
   ================================================  ==============  ==============  ==============  ==============

The patch used the spare cells below in both layouts (``scripts/eco_figures.py``), and leaves 731 for the
next change. The buffers are the scarcest near the register block, where the 12 bits sit.

.. table:: Spare cells used and left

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

The worst path through the patch is a mask (stage_open[5] in the base layout, 16.8 ps) and in the reduced
layout the write path of a LINK_OFF bit from the AXI slave's strobe register (spare_69_flop, 25.4 ps). The
longest patch wire runs 137 um from a buffer of the cfg_write tree to a read-back pair.

4 Masks
=======

``make eco-masks`` XORs each outline's release 1.2 GDS with its ECO GDS, layer by layer (KLayout, tiles of 20
um). Both outlines differ on the same 12 layers and on no other: M2 to M7 and V1 to V6. Every front-end layer,
V0, M1, V7, M8, M9 and the pins and labels are the same. M1 holds 175 more shapes in the base ECO GDS but draws
the same mask (no XOR polygon), since the router's new pin shapes lie on existing M1.

.. code-block:: text

   layer     shapes 1.2   shapes 1.3   xor polygons  xor area (um2)    (base)
   M2         1,242,867    1,243,985          1,590          9.8373
   V1         3,621,035    3,621,210          1,093          0.3541
   V2           455,382      455,977          2,373          0.7689
   M3           873,827      875,496          1,716         27.5717
   V3           207,933      208,427          1,538          0.6644
   M4           391,147      392,693          1,265         54.6833
   V4           170,093      170,614          1,169          0.6733
   M5           334,922      336,386            867         66.4995
   V5            81,058       81,332            616          0.4731
   M6           243,397      243,854            465         29.3427
   V6           140,809      140,839            322          0.3297
   M7           138,666      138,708            156         17.0844

The report names 31/0, the placement blockages that the GDS merge writes, as a layer without a mask; it is the
same in both. It fails on a GDS cut short, a layer map cut short, a layer that neither the map nor the named
extras hold, a mask layer given as an extra, and another top cell, and it must find one added M3 box
(``make eco-masks-bad``). Holding M6 and M7 (section 2) would have saved four masks.

5 Verification
==============

.. table:: Own checks of the ECO builds (clean checkout, run 16)

   ====================================  ===================================  ===================================
   Check                                 Base ECO                             Reduced ECO
   ====================================  ===================================  ===================================
   reset values and stored polarity      19,453 registers shown               same
   scan shift, final netlist             16 chains pass, 19,379 flops, 9,281  same
                                         reset values, 62 spare flops off
   failing cases of the shift            swapped hop, cut chain, flipped      same
                                         polarity, flipped new flop, hop one
                                         position off: each fails
   four-state reset, RTL and netlist     433 cycles, control outputs known    same
   SLVT share, routed                    13.6%                                15.8%
   view check, SS and FF                 within 2.8 ps, 0 beyond 5 ps; 964    within 3.8 ps, 0 beyond 5 ps; 964
                                         pins; shift: 0 registers without a   pins; shift: 0 registers without a
                                         clock                                clock
   LEF pins against release 1.2 DEF      964 pins, 1,123 shapes, 0 differ     same
   eqcheck, patched synthesis vs RTL     equivalent (exit 0)                  equivalent (exit 0)
   eqcheck, ECO final vs synthesis       equivalent (exit 0), register by     equivalent (exit 0), register by
                                         register, 13 paired flops            register, 13 paired flops
   eqcheck, two mask loads swapped       not equivalent (exit 1)              not equivalent (exit 1)
   mask report                           12 layers differ                     12 layers differ
   ====================================  ===================================  ===================================

eqcheck proves each ECO final netlist equal to the patched synthesized netlist, and that netlist equal to the
patched RTL, so each ECO layout is proved equal to the patched RTL through the synthesized netlist. The
patched synthesis follows the choices of the release synthesis (``tools/synth_like.tcl``): a second synthesis
of the release RTL gave the release netlist byte for byte and wrote the choices, and with them all 19,366
release registers keep their stored polarity.

Across the two ECO layouts, ``make eco-logic`` (sign-off's frozen check with logic and pin order, the reduced
ECO layout against the base ECO layout, ``--only frozen``) passed, 2 of 2 items, and ``make check-pins
check-spares`` on the two ECO DEFs found the same pins and the same 900 spare cells, fixed.

The patched bench passes all 16 items of the bench check on the patched RTL and, in sign-off's gatesim, on
the patched synthesized netlist and each ECO final netlist (24 of 24 items each), so the LINK_OFF tests run on
every ECO netlist with the bench's checks. ``bench_link_off_cells_per_cell_time`` is 11, the cells per cell
time of the other 11 links while one is off. Coverage of the patched RTL is 100% of lines (856) and branches
(306). Mutants: 28 of 30 and 19 of 20 caught (the survivors are those of release 1.2: an SRAM read-capture
enable, bit 23 of a counter, a reset flag of the register block). No mutant of that draw falls on a patched
line; a second draw (``--seed 2``) drew none there either and left two survivors in release 1.2 code
(``cell_buffer.v:167``, bit 12 of after_take inverted; ``queue_manager.v:160``, a FIFO write condition stuck
at 1), which no test answers yet. Nine faults planted by hand in the new lines of a scratch copy (the mask
ignored, on the wrong bit or inverted; the register reset to 1, written from bit 24 or under byte lane 2;
CREDIT_EN cleared by bit 25; the read-back at 0 or at bit 26) each failed the bench.

``make eco-rtl-proof`` proves the patched link_selector, link_off held at 0, equal to its release 1.2 text,
176 registers paired by name, and the patched csr_block equal to its release 1.2 text with cfg_link_off and
bit 25 of the read data left out (2,946 registers paired, the 20 and 7 that only those outputs read unpaired).
``make eco-rtl-proof-bad`` finds both wrong patches not equivalent.

Release 1.2 tests that write bit 25 as 1, all in the registers run, now check LINK_OFF: the all-ones write
(``tb/sandbar_fe_tests.svh`` line 1795), whose read-back at line 1796 now expects 0x0307_0F7F, the byte-lane
writes of random words (line 1800), the write with no strobe (line 1803, no effect) and the write of a random
word at an unaligned address (line 1807). The model follows each, and line 1809 restores the link.

6 Release runs
==============

Commit 4ae643d holds the recorded figures. The same clean checkout, brought to that commit, ran the whole
sign-off of each ECO layout with ``--release``, one after the other, against the figures of this run:

.. code-block:: text

   base ECO     SIGNOFF PASS sandbar_fe-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
                (48 min, alone; PASS record 20 of 20 items, no check not run)
   reduced ECO  SIGNOFF PASS sandbar_fe-reduced-eco: 30 passed; not applicable: antenna, rebuilt, levels,
                faults (44 min, alone; PASS record 20 of 20 items, no check not run)

The two configurations of release 1.2 have not been run with ``--release`` at this commit. Their sources,
configurations and final DEF digests are those of release 1.2, which run 15 signed off, but the four runs at
one commit that release 1.3 asks for are not complete, so release 1.3 is not released.

7 Not done or not checked
=========================

- The ``--release`` runs of the two release 1.2 configurations at commit 4ae643d have not been made (section
  6), so release 1.3 is not signed off. Sign-off of one layout takes about 45 to 50 minutes here, and two side
  by side ran out of memory once in this run (the base record run was stopped and run again alone).
- The two mutant survivors of the second draw are not answered by a test. Both are reachable within the
  interface. Inverting one bit of a cell buffer's take mask (``cell_buffer.v:167``) shows only when a one-beat
  cell takes the last free slot and a start beat follows in the next cycle, which the framing rules allow
  (interface, 4.1): the buffer_fill run stops two cells short of full, so no test takes the last slot that
  way. A queue FIFO's write condition stuck at 1 (``queue_manager.v:160``) rewrites a descriptor write that is
  still waiting, so a cell joining a non-empty queue during two dequeue reads in a row is linked wrongly. A
  draft of both tests was written but not yet run, so the bench patch does not hold it.
- The csr_block proof leaves bit 25 of the read data out for every register, so bit 25 of the route-table
  words, counters and SYNC_ERRORS is compared only by the bench. The module proofs do not cover the wiring in
  ``sandbar_fe.v``; eqcheck of the whole design does.
- The mask points were placed by a delay estimate fitted on earlier routes of this run (65 ps for the OR gate,
  2 ps/um of detour, 1.5 ps/um of weak drive), and clusters 28 and 46 are kept out for links 2, 7 and 8 after
  an earlier plan missed there.
- Shift timing is judged by sign-off's shift mode and ``make eco-timing``; no ATPG patterns were made.
