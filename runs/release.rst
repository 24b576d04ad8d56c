.. ===========================================================================
.. release.rst : release runs of make signoff and DRC coverage
.. ===========================================================================

==========================================================================
Runs T5, A11, T7, A14, T9, A15 and P4: Releases 1.0 to 1.2, DRC Coverage
==========================================================================

1 Release 1.2 run
=================

``make signoff RELEASE=1`` ran on a clean clone of commit 64a1fe5 beside
the project's locked limits, with an empty HOME, on eight threads, from
17:18 to 18:59 UTC (101 minutes). It rebuilt both levels of release 1.1
and the plane-off ECO to GDS. The rebuilt top's DEF and SPEF and the
tile's DEF were bit-identical to those of run A14 (SHA-256 of the top's
``mmtp.def`` 7609ec17795c...1a8888, of its ``mmtp.spef``
ecfa72ea43f1...a3597b, of the tile's ``mmtp_tile.def``
822f6068e2c4...41ce1a279), and the ECO's DEF and SPEF to those of run P3 in
the work tree. Sign-off's whole runs with the release bars gave SIGNOFF
PASS at the tile (T9, 28 checks passed), at release 1.1's top (A15, 30
checks) and at the ECO's top (P4, 31 checks), with the lock check passed
in each and every record check within 2% of ``runs/signoff.csv``. The
figures are tile setup +47.2 ps and hold +13.9 ps; release 1.1's top
+24.0 ps and +11.3 ps and 132.2 mW; the ECO's top +6.5 ps and +10.8 ps,
132.25 mW, 91 cells added, 0 moved and 683 nets rerouted. The step summary
is in ``runs/signoff/make_signoff_release_1_2.txt``, the consoles in
``runs/signoff/mmtp_tile_T9.txt``, ``mmtp_A15.txt`` and
``mmtp_plane_off_P4.txt``, and the ECO's view-accuracy table in
``runs/signoff/view_accuracy_plane_off.txt``.

The steps and their times are listed below.

==========================================  =======  ========
Step                                        Verdict  Time
==========================================  =======  ========
flow of both levels to GDS                  PASS     374 s
placement targets of both levels            PASS     7 s
routed targets of both levels               PASS     75 s
sign-off of mmtp_tile (T9)                  PASS     683 s
sign-off of mmtp (A15)                      PASS     1,220 s
flat timing and road-loop report            PASS     688 s
flat timing verdicts                        PASS     0 s
scan shift of mmtp_tile                     PASS     1 s
scan shift of mmtp                          PASS     4 s
four-state reset                            PASS     0 s
clock and enable probes                     PASS     29 s
equivalence of mmtp_tile                    PASS     9 s
equivalence of mmtp                         PASS     21 s
latency report                              PASS     12 s
hand-off views of both levels               PASS     30 s
view accuracy against flat timing           PASS     398 s
plane-off ECO of the top to GDS             PASS     109 s
routed targets of the ECO's top             PASS     71 s
sign-off of mmtp_plane_off (P4)             PASS     1,223 s
ECO: flat timing and road-loop report       PASS     608 s
ECO: flat timing verdicts                   PASS     0 s
ECO: scan shift of mmtp                     PASS     4 s
ECO: four-state reset                       PASS     1 s
ECO: clock and enable probes                PASS     30 s
ECO: equivalence of mmtp                    PASS     29 s
ECO: latency report                         PASS     15 s
ECO: hand-off views                         PASS     25 s
ECO: LEF equal to release 1.1's             PASS     2 s
ECO: view accuracy against flat timing      PASS     386 s
==========================================  =======  ========

The records of release 1.2, ``runs/road_loop_plane_off.rst`` and
``runs/latency_plane_off.rst``, were written by this run from a clean work
tree (commit 64a1fe5): road loops +51.7 ps at SS and +352.1 ps at FF in all
16 instances, latency 35 cycles at worst in 12 runs and 8.000 hits per
cycle. The run wrote release 1.1's road-loop and latency records again with
the same figures; the committed ones stay those of release 1.1's run
(commit 3beadd0). Release 1.1's view-accuracy table came out identical to
that of its own release run. The ECO's view comparison found no group
optimistic by more than 0.4 ps (top hit lanes, hold at SS) and the AXI4-Lite
inputs' hold at SS 12.0 ps pessimistic, as in release 1.1.

A first attempt on a clean clone of commit 81067de passed the first 18
steps, up to the ECO's build, and then stopped: the label of the next
step held an apostrophe that ended the shell's quotes, so no ECO step
ran. Commit 64a1fe5 escapes the labels, and the run above is the whole
run again from a new clone.

2 Release 1.1 run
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

3 Release 1.0 run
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

4 DRC coverage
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
