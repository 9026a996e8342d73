.. ----------------------------------------------------------------------------
.. 09_signoff_both_outlines.rst  Whole sign-off runs of both outlines at freeze
.. ----------------------------------------------------------------------------

================================================
Run 9: whole sign-off of both outlines at freeze
================================================

1 Runs
======

The flow was run from synthesis to GDS and views for both outlines on the frozen RTL (commit 7e202c8, flow
of commit 995c7b4), and the sign-off command was run whole on each, with ``--record``, both at once with 6
cores each. The base outline is judged as ``sandbar_fe`` and the reduced one as ``sandbar_fe-reduced``.
The project's own checks (scan shift through the 16 chains, four-state reset check on RTL and netlist, SLVT
share and utilization, pin comparison) were run on the same builds and passed, each with its failing case.

2 Result
========

.. code-block:: text

   base outline     SIGNOFF PASS sandbar_fe: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
                    faults, record (52 min 34 s)
   reduced outline  SIGNOFF PASS sandbar_fe-reduced: 28 passed; not applicable: frozen, antenna, rebuilt,
                    levels, faults, record (50 min 41 s)

   PASS  slack        36 of 36 items passed
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed      28 of 30 caught, 19 of 20 in control logic
   PASS  coverage     3 of 3 items passed      lines 853 of 853, branches 308 of 308
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed      0 judged markers
   PASS  ir           2 of 2 items passed

Record is not applicable because each run wrote its figures to runs/signoff.csv (``--record``).

.. table:: Main figures (sign-off's report)

   =============================  ==============  ==============
   Figure                         Base            Reduced
   =============================  ==============  ==============
   die (um)                       353.916 x       353.916 x
                                  155.520         147.744
   die area (um2)                 55,041          52,289
   standard cells, synthesis      87,961          87,961
   standard cells, placed         101,091         100,818
   cell area (um2)                14,749          14,812
   setup slack, func, SS (ps)     +22.2           +18.8
   hold slack, worst (ps)         +3.3 (FF)       +5.6 (FF)
   setup slack, shift, SS (ns)    +6.56           +6.53
   clock skew / port skew (ps)    29 / 14         29 / 19
   clock latency (ps)             243             257
   power, workload (mW)           150.8           151.3
   static IR drop (%)             1.13            1.42
   wire length (um)               888,886         890,415
   =============================  ==============  ==============

3 Notes
=======

- The SRAM views are typical only, so every path through a macro and the macros' power are estimates.
- The deck ran on a sample of the die's windows (116 of 576 in the base, 108 of 540 in the reduced
  outline), as the command does on a die of this size.
- Mutant survivors, the same three in both runs: an SRAM read-capture enable in sram_256x64 stuck at 1 (the
  read register is only used in the cycle after its read, so no output changes); bit 23 of an RX_OVERCOM
  counter (2^23 overcommits, beyond any run); and csr_block's reset_pending stuck at 0. The last only shortens the time for which the
  AXI slave sees a one-cycle clk reset, and the interface lets an address accepted in that window end either
  way, so no test within the interface reaches it. A tighter check of the readies from cycle p + 4 was tried
  on the mutated RTL and passed, so it was not kept.
- Placement of the frozen RTL read clk WNS -56.5 ps in the base outline (-9.8 ps reduced), on the reset net
  from g_link[1].u_reset to the ingress beat counter, which is buffered only by the clock-tree stage's
  repair. The worst logic path at placement is -34.7 ps (credit tracker, buffer size to below_cap). The
  routed design meets every corner.
- After the run, the floorplan check of CI failed on the base outline: the west pin edge of the lower route
  table reaches 0.48 um below the pin channel beside it, since the tables stand 0.48 um apart (run 7). The
  channel was extended to the stack's depth. The run's layout is therefore that of commit 7e202c8, and the
  present floorplan has been placed (floorplan check passes) but not yet signed off.
