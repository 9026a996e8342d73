.. ----------------------------------------------------------------------------
.. 11_release_1_0.rst  Release sign-off of both outlines
.. ----------------------------------------------------------------------------

===================
Run 11: release 1.0
===================

1 Run
=====

Release 1.0 is commit 63bc84a. A clean checkout of it was built from the sources (``make views``, 8 threads),
and ``make signoff SIGNOFF_FLAGS="--release -j 8"`` ran, for the base outline and then the reduced one, the
project's own checks on the final layout and the whole sign-off command with ``--release``, and last the
pin comparison. The sources and scripts are those of commit 458e47b, which run 10 judged, and the release
bars compared the figures with runs/signoff.csv as recorded there.

2 Result
========

.. code-block:: text

   base outline     SIGNOFF PASS sandbar_fe: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
                    faults (36 min)
   reduced outline  SIGNOFF PASS sandbar_fe-reduced: 30 passed; not applicable: antenna, rebuilt, levels,
                    faults (38 min)

   PASS  record       19 of 19 items passed      the figures of run 10, within 2%

The project's own checks passed on both outlines, each with its failing case, as below.

.. table:: Own checks of the release builds

   ====================================  ===================================  ===================================
   Check                                 Base                                 Reduced
   ====================================  ===================================  ===================================
   scan shift, routed netlist            16 chains, 19,440 flops pass         16 chains pass, base chain table
   four-state reset, RTL and netlist     433 cycles, control outputs known    same
   SLVT share, routed                    9.3%                                 7.9%
   utilization, routed                   44.3%                                48.5% (48% figure)
   view check, SS and FF                 within 3.4 ps, 964 pins equal        within 3.4 ps, 964 pins equal
   pin comparison                        816 south, 1 east, 1 west            144 north in the same order,
                                         identical in both outlines           moved with the edge by 7.776 um
   ====================================  ===================================  ===================================

Both reports mark the run as a release and list no check as not run. The main figures equal those of run 10 (runs/10_closure_and_late_change.rst, section 5), since the checkout
built the same final DEF files.
