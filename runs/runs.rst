.. ----------------------------------------------------------------------------
.. runs.rst  Table of flow runs
.. ----------------------------------------------------------------------------

==========
Flow runs
==========

Each run of the flow that decided something is listed below, newest last. Timing is at the slow corner (SS,
0.63 V, 100 C) with the functional constraints, ideal clocks before the clock tree and propagated clocks after
it. Overflow is from global routing (an estimate at placement). Area is the standard-cell area without fill
and taps. A record of each run stands beside this table.

.. table:: Runs

   ===  ==============================  =======  ==========  ===========  =========  ========  =====  ==========  ===================
   No   Run                             Commit   Stage       WNS (ps)     TNS (ps)   Hold      Ovfl   DRC         Cell area (um2)
   ===  ==============================  =======  ==========  ===========  =========  ========  =====  ==========  ===================
   1    first synthesis, sizing         60fa1b3  synthesis   estimate     \-         \-        \-     \-          11,418 (64), 11,262 (48)
   2    first full placement            405c7d3  placement   -10.4        -29.2      not run   0      not run     13,481
   3    RTL long paths, before          c0c6aa0  placement   -82.5        -134.6     not run   \-     not run     13,580
   3    RTL long paths, after           see 03   placement   -4.1         -5.8       not run   \-     not run     13,803
   ===  ==============================  =======  ==========  ===========  =========  ========  =====  ==========  ===================
