.. ----------------------------------------------------------------------------
.. 06_testbench_findings.rst  Open differences between design and interface
.. ----------------------------------------------------------------------------

====================================================
Run 6: open differences between design and interface
====================================================

The testbench, brought to the last changes of the interface, fails three runs on the RTL of commit
95c4b24. Each difference is described below with the run and cycle where it shows; seven of the ten runs
pass. Either the design or the interface is to be corrected, and the runs stay in, listed in
signoff/pending, until then.

1 DQUEUE 12 to 15: a send just before a report lands stays in committed (interface 5, 6.2)
==========================================================================================

Run `+test=credit_limit`, cycles 5938 to 5999. Link 3, route DQUEUE 13, nothing else queued or outstanding
on link 3. One cell is granted at the request step in cycle 5938 (phase 4, cell time from 5934) and sent in
cell time 370 (phase 0 in cycle 5950). A zero report on rx 3 has beat 2 in cycle 5941 (phase 7), used from
5947. LINK_STS[3] read at cycle 5999: committed 1, expected 0 (a cell whose DQUEUE names no queue leaves
committed at its send, and the report leaves every outstanding count at 0). Same with the report in phase 8
(grant 6050, read 6111); the other 14 phases give 0. The extra count stays until the next report on the link
lands, and selections meanwhile see the link fuller than it is: in `+test=reset_axi` (random DQUEUE 0 to 15)
rx 0 tag 5a1002d6 (reach {1,2,8,9}, pointer after link 3) is selected in cycle 1847 with committed[8] = 47
of BUF_SIZE 48; link 8 is eligible, but the design picks link 9 (sent on tx 9 in cycle 2113), and the
report of cycle 1953 shows queue (0,8) = 2, (0,9) = 2 where 3 and 1 are expected.

2 A cell selected in phase 10 still finds the granted cell in its queue (interface 6.3, 6.1)
============================================================================================

Run `+test=credit_limit`, cycles 7236 to 7309. Queues (0,10) and (1,11) hold 15 cells each while links 10
and 11 are held by their no-credit flags. Zero reports on rx 10 and rx 11 have beat 2 in cycle 7236, so each
link's head is granted at the request step in cycle 7250 (phase 4) and leaves its queue at phase 9 (7255).
rx 0 tag 5a100095 toward link 10 is selected in cycle 7254 (phase 8) and dropped, as expected. rx 1 tag
5a100096 toward link 11 is selected in cycle 7256 (phase 10), when queue (1,11) holds 14 cells, so it must
be placed; the design drops it (RX_DROPPED[1] = 1, expected 0). The design's queue length falls at the end of
phase 9 and the selector looks at it one cycle before its selection cycle, so a freed place is seen from
phase 11. Either the design or the phase in 6.3 must move.

3 Reports in phases 12 to 15 of the last cell time of the reset window are used (interface 6.4)
===============================================================================================

Run `+test=reset_core`, second clk-domain reset (released in cycle 1851, first cell time from cycle 1857,
W = 6, window = cell times 0 to 5, cycles 1857 to 1952). Zero reports with beat 2 in cycle 1889 (cell time
2), 1949 (phase 12 of cell time 5), 1952 (phase 15 of cell time 5) and 1953 (phase 0 of cell time 6), one
per link (1, 4, 7, 10), each with a cell queued toward it. Only the last may be used. The design sends on
tx 4 in cell time 7 (phase 0 in 1969, step in 1957) and on tx 7 in cell time 8 (step 1973), and
LINK_STS[4] and [7] read NO_CREDIT = 0 at cycles 1983 and 2025. Same in `+test=cell_sync` after a 4-cycle
reset (first cell time from 3465): the report on rx 2 with beat 2 in 3558 (phase 13 of cell time 5) is used
and tx 2 sends in cell time 7 (cycle 3577). The design's count of W cell times ends at pin phase 12 of cell
time W - 1.

4 Resolution
============

The first and third differences were design faults and were fixed in the RTL; the second was corrected in
the interface, where the design's phase 11 was kept. Run 8 gives the changes, and the three runs pass since
commit c680b2d.
