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
   3    RTL long paths, after           9a2d20e  placement   -4.1         -5.8       not run   \-     not run     13,803
   4    first route, old outline        95c4b24  global rt.  +19.0 (CTS)  0          -1.7 FF   2,276  not run     14,523
   4    outline from placement          95c4b24  global rt.  +16.8 (CTS)  0          -19.0 FF  1,620  not run     14,850
   4    outline from placement          d73c44c  final       +22.1        0          +6.1 FF   0      1 + 3,115   14,692
   5    whole sign-off, run 4 layout    d73c44c  sign-off    met          met        met       \-     see 05      14,692
   7    grid and route-table fixes      7e2eb6a  final       +17.4        0          +5.1 FF   0      0           14,760
   7    same, reduced outline           7e2eb6a  final       +30.4        0          +7.9 FF   0      not run     14,860
   8    RTL fixes, ECO stage            995c7b4  final       +16.6        0          +8.2 FF   0      0           14,812
   9    frozen RTL, base outline        7e202c8  sign-off    +22.2        0          +3.3 FF   0      0           14,749
   9    frozen RTL, reduced outline     7e202c8  sign-off    +18.8        0          +5.6 FF   0      0           14,812
   10   reset fanout, before            64f80b3  placement   -56.5        -110.9     not run   0      not run     14,141
   10   legalize before repair          904d4d9  placement   -44.7        -45.7      not run   0      not run     14,133
   10   reduced, own synthesis          \-       placement   -94.7        -1,741.6   not run   \-     not run     14,150
   10   reduced, base layout's netlist  458e47b  placement   +60.8        0          not run   0      not run     14,345
   10   whole sign-off, base            458e47b  sign-off    +68.3        0          +9.3 FF   0      0           14,867
   10   whole sign-off, reduced         458e47b  sign-off    +47.4        0          +6.6 FF   0      0           14,809
   11   release 1.0, base               63bc84a  sign-off    +68.3        0          +9.3 FF   0      0           14,867
   11   release 1.0, reduced            63bc84a  sign-off    +47.4        0          +6.6 FF   0      0           14,809
   12   macro row fix, 1.0 netlist      7a5b3b2  placement   -39.8        -501.8     not run   0      not run     14,137
   12   new synthesis, base             7a5b3b2  placement   -32.6        -650.9     not run   0      not run     12,634
   12   whole sign-off, base            60d1ffc  sign-off    +36.4        0          +5.9 FF   0      0           13,386
   12   reduced, one slew over limit    60d1ffc  sign-off    met          0          met       0      not run     13,581
   12   slew margin, reduced            9228ee2  sign-off    +46.2        0          +8.2 FF   0      0           13,581
   13   release 1.1, base               9eb71f0  sign-off    +36.4        0          +5.9 FF   0      0           13,386
   13   release 1.1, reduced            9eb71f0  sign-off    +46.2        0          +8.2 FF   0      0           13,581
   14   repair sizes narrow gates,      a60d12a  final       +31.1        0          +5.8 FF   0      0           13,187
        release 1.1 netlist
   14   clock gating and spares, base   873bcd0  final       +14.3        0          +9.8 FF   0      0           13,309
   14   gate copies, base               3b32280  final       +52.4        0          +5.9 FF   0      0           13,243
   14   whole sign-off, base            5a90ffa  sign-off    +46.2        0          +9.9 FF   0      0           13,168
   14   whole sign-off, reduced         5a90ffa  sign-off    +49.5        0          +9.8 FF   0      0           13,283
   15   release 1.2, base               c42163f  sign-off    +46.2        0          +9.9 FF   0      0           13,168
   15   release 1.2, reduced            c42163f  sign-off    +49.5        0          +9.8 FF   0      0           13,283
   15   scan order by branch, base      7ac9212  final       +26.9        0          +10.2 FF  0      0           13,029
   16   LINK_OFF ECO, base, M2 to M5    \-       final       +10.9        0          +10.0 FF  0      0           13,168
   16   LINK_OFF ECO, base              b1a580c  final       +16.8        0          +10.0 FF  0      0           13,168
   16   LINK_OFF ECO, reduced           b1a580c  final       +25.4        0          +10.6 FF  0      0           13,283
   16   ECO record, base                6679bea  sign-off    +35.0        0          +9.9 FF   0      0           13,168
   16   ECO record, reduced             6679bea  sign-off    +48.4        0          +9.8 FF   0      0           13,283
   16   ECO release, base               4ae643d  sign-off    +35.0        0          +9.9 FF   0      0           13,168
   16   ECO release, reduced            4ae643d  sign-off    +48.4        0          +9.8 FF   0      0           13,283
   17   link total, one-cycle compare   de9dd5f  final       +2.9         0          +10.0 FF  0      0           13,157
   17   sum and compare apart, base     de4dc71  final       +24.9        0          +9.7 FF   0      0           13,163
   17   same, reduced outline           de4dc71  final       +25.9        0          +10.2 FF  0      0           13,241
   17   record, base                    dfa8c53  sign-off    +39.3        0          +9.4 FF   0      0           13,163
   17   record, reduced                 dfa8c53  sign-off    +34.9        0          +10.0 FF  0      0           13,241
   18   M8 halo at SRAMs, base          4faa58a  final       +35.4        0          +10.0 FF  0      0           13,149
   18   same, reduced outline           4faa58a  final       +19.7        0          +10.9 FF  0      0           13,184
   18   record, base                    4faa58a  sign-off    +43.1        0          +6.2 FF   0      0           13,149
   18   record, reduced                 4faa58a  sign-off    +33.1        0          +10.4 FF  0      0           13,184
   19   north port nets, base           12e02cd  final       +33.7        0          +10.3 FF  0      0           13,146
   19   same, reduced outline           12e02cd  final       +13.2        0          +5.7 FF   0      0           13,130
   19   record, base                    12e02cd  sign-off    +43.4        0          +4.5 FF   0      0           13,146
   19   record, reduced                 12e02cd  sign-off    +26.5        0          +4.2 FF   0      0           13,130
   ===  ==============================  =======  ==========  ===========  =========  ========  =====  ==========  ===================
