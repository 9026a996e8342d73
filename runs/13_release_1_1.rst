.. ----------------------------------------------------------------------------
.. 13_release_1_1.rst  Release sign-off of both outlines
.. ----------------------------------------------------------------------------

===================
Run 13: release 1.1
===================

1 Run
=====

Release 1.1 is commit 9eb71f0. A clean checkout of it built the views of both outlines from the sources
(``make views``, 8 threads). Then, for each outline, the targets that ``make signoff`` runs for it
(``make signoff-outline OUTLINE=... CHECK_STAGE=7_final SIGNOFF_FLAGS="--release -j 4"``: the project's own
checks on the final layout, then the whole sign-off command with ``--release``) ran side by side, four jobs
each, and last the pin comparison (``make check-pins``). The sources and scripts are those of commits 60d1ffc
(base outline) and 9228ee2 (reduced outline), which run 12 judged, and the release bars compared the figures
with runs/signoff.csv as recorded there.

2 Result
========

.. code-block:: text

   base outline     SIGNOFF PASS sandbar_fe: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
                    faults (86 min, four jobs, beside the reduced run)
   reduced outline  SIGNOFF PASS sandbar_fe-reduced: 30 passed; not applicable: antenna, rebuilt, levels,
                    faults (90 min, four jobs, beside the base run)

   PASS  record       19 of 19 items passed      the figures of run 12, within 2%   (each outline)

The project's own checks passed on both outlines, each with its failing case, as below.

.. table:: Own checks of the release builds

   ====================================  ===================================  ===================================
   Check                                 Base                                 Reduced
   ====================================  ===================================  ===================================
   reset values and stored polarity      9,192 flops, 76 joined registers     same, base chain table
   scan shift, routed netlist            16 chains, 19,364 flops pass         16 chains pass
   four-state reset, RTL and netlist     433 cycles, control outputs known    same
   SLVT share, routed                    9.8%                                 9.2%
   view check, SS and FF                 within 3.9 ps, 964 pins equal        within 3.4 ps, 964 pins equal
   final netlist against the RTL         eqcheck: equivalent (exit 0)         eqcheck: equivalent (exit 0)
   pin comparison                        816 south, 1 east, 1 west            144 north in the same order,
                                         identical in both outlines           moved with the edge by 7.776 um
   ====================================  ===================================  ===================================

Both reports mark the run as a release and list no check as not run.

The final DEF files of both outlines equal those of run 12 (same digests), so the main figures are those of
run 12 (runs/12_area_recovery.rst, section 3).
