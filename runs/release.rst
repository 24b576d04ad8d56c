.. ===========================================================================
.. release.rst : release runs of make signoff and DRC coverage
.. ===========================================================================

=============================================================
Runs T5, A11, T7 and A14: Releases 1.0 and 1.1, DRC Coverage
=============================================================

1 Release 1.1 run
=================

``make signoff RELEASE=1`` ran on a clean clone of commit 3beadd0, on eight
threads, from 06:43 to 07:54 UTC (71 minutes). It rebuilt both levels to
GDS, and their DEFs and the top's SPEF were bit-identical to those of runs
T6 and A13 in the work tree. Sign-off's whole runs with the release bars,
T7 at the tile and A14 at the top, both gave SIGNOFF PASS, and their record
checks matched the figures of ``runs/signoff.csv``. The lock check had no
locked limits to compare beside the clone and is not applicable there; it
passed in runs T6 and A13 in the work tree. The figures are tile setup
+47.2 ps and hold +13.9 ps, top setup +24.0 ps and hold +11.3 ps, and
132.2 mW. The step summary is in ``runs/signoff/make_signoff_release_1_1.txt``, the
consoles in ``runs/signoff/mmtp_tile_T7.txt`` and ``mmtp_A14.txt``, and the
view-accuracy table in ``runs/signoff/view_accuracy_release.txt``.

The steps and their times are listed below.

==========================================  =======  ========
Step                                        Verdict  Time
==========================================  =======  ========
flow of both levels to GDS                  PASS     344 s
placement targets of both levels            PASS     8 s
routed targets of both levels               PASS     62 s
sign-off of mmtp_tile (T7)                  PASS     559 s
sign-off of mmtp (A14)                      PASS     1,050 s
flat timing and road-loop report            PASS     558 s
flat timing verdicts                        PASS     0 s
scan shift of mmtp_tile                     PASS     1 s
scan shift of mmtp                          PASS     4 s
four-state reset                            PASS     1 s
clock and enable probes                     PASS     27 s
equivalence of mmtp_tile                    PASS     9 s
equivalence of mmtp                         PASS     25 s
latency report                              PASS     11 s
hand-off views of both levels               PASS     28 s
view accuracy against flat timing           PASS     1,556 s
==========================================  =======  ========

The road-loop and latency records were written by this run from a clean
work tree (commit 3beadd0). The road loops are +51.7 ps at SS and +352.1 ps
at FF in all 16 instances, the latency 35 cycles at worst and 8.000 hits
per cycle. The view comparison found no view optimistic by more than 0.3 ps
and listed one group over 10 ps of pessimism, the AXI4-Lite inputs' hold at
SS (``runs/boundary_timing.rst``, section 4). Its twelve sessions run one
after another inside ``make signoff`` and took most of that step.

2 Release 1.0 run
=================

``make signoff RELEASE=1`` ran on a clean clone of commit a7bd891, on eight
threads, from 00:55 to 01:46 UTC (51 minutes, with three DRC runs of the
tile beside it). It rebuilt both levels to GDS, and their DEFs were
bit-identical to those of runs T4 and A10. Sign-off's whole runs with the
release bars, T5 at the tile and A11 at the top, both gave SIGNOFF PASS,
and their record checks matched the figures of ``runs/signoff.csv``. The
step summary is in ``runs/signoff/make_signoff_release.txt`` and the
consoles in ``runs/signoff/mmtp_tile_T5.txt`` and ``mmtp_A11.txt``.

The steps and their times are listed below.

==========================================  =======  ========
Step                                        Verdict  Time
==========================================  =======  ========
flow of both levels to GDS                  PASS     358 s
placement targets of both levels            PASS     9 s
routed targets of both levels               PASS     72 s
sign-off of mmtp_tile (T5)                  PASS     650 s
sign-off of mmtp (A11)                      PASS     1,270 s
flat timing and road-loop report            PASS     624 s
flat timing verdicts                        PASS     0 s
scan shift of mmtp_tile                     PASS     1 s
scan shift of mmtp                          PASS     2 s
four-state reset                            PASS     1 s
clock and enable probes                     PASS     20 s
equivalence of mmtp_tile                    PASS     9 s
equivalence of mmtp                         PASS     19 s
latency report                              PASS     9 s
hand-off views of both levels               PASS     22 s
==========================================  =======  ========

The road-loop record (``road_loop.rst``) gives the same worst loop in all
16 instances, +51.7 ps at SS and +352.1 ps at FF. Each loop starts and ends
inside one copy of the same routed tile, timed with that tile's own
parasitics, so the top's clock arrival at a tile's pin moves launch and
capture alike and the instances cannot differ. The latency record
(``latency.rst``) gives 35 cycles at worst, against 40, and 8.000 hits per
cycle in the sustained run. It reads the work tree as modified only because
the road-loop record had just been written into it.

3 DRC coverage
==============

Sign-off's DRC checks a drawn sample of 10 um windows, 36 of the tile's 48
and 235 of the top's 1,175 in each run. On the release layouts, its drc
check was run alone with four further seeds at each level, each with its
own output folder. The runs are listed below. The stock markers are those
of rules that stock blocks break too, which sign-off does not judge.

=======  =======  ==============  ==============  ==============
Level    Seed     Windows         Judged markers  Stock markers
=======  =======  ==============  ==============  ==============
tile     default  36 of 48        0               13,103
tile     2        36 of 48        0               13,302
tile     3        36 of 48        0               12,887
tile     4        36 of 48        0               12,959
tile     5        36 of 48        0               13,170
top      default  235 of 1,175    0               171,423
top      2        235 of 1,175    0               175,570
top      3        235 of 1,175    0               166,392
top      4        235 of 1,175    0               171,484
top      5        235 of 1,175    0               172,813
=======  =======  ==============  ==============  ==============

The default draw is that of the whole runs, made without a seed. The
seeded runs of the top took about 42 minutes each, four side by side with
three cores each. Sign-off does not report which windows it drew, so the
share of the die that the five draws cover together was not computed.
These draws were made on the layouts of release 1.0. The tile's layout is
the same in release 1.1; the top's was rebuilt and has only the default
draw of runs A12 to A14, with 0 judged markers.
