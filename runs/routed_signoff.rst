.. ===========================================================================
.. routed_signoff.rst : first routed layouts and whole sign-off runs
.. ===========================================================================

=======================================================
Runs T3 and A6 to A8: Routed Layouts and Whole Sign-off
=======================================================

1 Flow
======

Both levels were taken from placement through the clock tree, global route
with repair, detailed route, a repair stage on extracted parasitics, fill
and final extraction to GDS (``make all``). The tile's LEF and its SS, TT
and FF timing views were written from the routed tile, each corner in a
session of its own and from constraints without driving cells, and the top
was built on them. On eight threads the tile takes about 3 minutes from RTL
to GDS and the top about 6 to 10 minutes.

2 Tile (T3)
===========

Layout of commit 3845518. The whole sign-off run passed (SIGNOFF PASS, 26
checks passed, the rest not applicable). Its console output is in
``runs/signoff/mmtp_tile_T3.txt`` and its figures in ``runs/signoff.csv``.
The first whole run on the same layout failed only structure, on the top
bit of each stereo lane's 9-bit offset, which the 8-bit stereo sums never
read; those four inputs are now listed as allowed.

===========================  ==================================
Figure (sign-off)            T3
===========================  ==================================
Setup slack, SS / TT / FF    +28.6 / +226.1 / +274.5 ps
Hold slack, FF / TT / SS     +11.8 / +17.1 / +29.4 ps
Clock latency, skew          252.7 ps, 16.5 ps (SS)
Placed cells                 19,696 (no fill, decap or tap)
Logic cells                  16,716
Utilization                  77.4% (cells, taps over the core)
Die                          79.92 x 52.92 um
Power (workload, TT)         4.51 mW
Static drop                  0.26% (limit 1%)
DRC                          0 judged markers
Coverage                     100% lines, 100% branches
Mutants                      96.7% all, 95.0% control
===========================  ==================================

Mutant survivors of the tile's draw: 18, the stereo decode's
``offset_above[7]`` stuck at 0, and 110, the rank stage counter's reset
stuck inactive. Both are listed in the design review table with the
reason no bench run reaches them.

3 Top, first run (A6)
=====================

Layout of commit 3845518 (setup +16.3 ps at SS, hold +9.6 ps at FF). The
whole run failed three checks; its console output is in
``runs/signoff/mmtp_A6.txt``.

* structure: twelve inputs unread by design, crossing bits [11:4] and the
  two low AXI address bits. They are now listed as allowed.
* drc: 19,158 markers of V6.S.1-2-3 (V6 spacing 45 nm) in the 235 windows
  the deck ran on. The grid's via arrays between M6 and M7 stood at a
  66 nm cut pitch: the cut-pitch table of the floorplan script was read as
  a flat dict, so no connection got its pitch. The table is now keyed by
  lower and upper layer.
* ir: 2.37% on VDD and 4.22% on VSS, against 2%. VSS had 30 bumps against
  42 for VDD, none of them near the SRAM column, and its worst point was
  SRAM 0 (29.5 mV). The drop of both rails was spread over the tile field
  and the hub, with the M8 and M9 straps at 1.6 um on a 25 um pitch.

4 Top, grid trial (A7)
======================

With the cut pitches applied, M8 and M9 at 1.8 um on a 12.5 um pitch and
both rails fed by 42 bumps on a 50 um grid with alternating rows
(``flow/bump_sources.py``), a run of power and IR alone gave VDD 2.01%
(14.1 mV, in the channel between tile rows 3 and 4) and VSS under 2%. The
drop map put the remaining peaks in the channels and the hub, where the
top's own cells sit between M7 straps 21.6 um apart, so M7 went to a
10.8 um pitch.

5 Top, final run (A8)
=====================

Layout of commit ba35419.

The whole sign-off run passed (SIGNOFF PASS, 29 checks passed, the rest
not applicable). Its console output is in ``runs/signoff/mmtp_A8.txt`` and
its figures in ``runs/signoff.csv``.

===========================  ==================================
Figure (sign-off)            A8
===========================  ==================================
Setup slack, SS / TT / FF    +24.5 / +149.6 / +192.2 ps
Hold slack, FF / TT / SS     +9.6 / +17.6 / +28.6 ps
Clock latency, skew          547.1 ps, 42.2 ps (SS, top registers)
Port skew                    25.3 ps
Placed cells                 38,516 (no fill, decap or tap)
Logic cells                  27,067; 294,523 with the 16 tiles
Utilization                  66.2% (cells, taps and macros over
                             the core)
Die                          469.8 x 245.16 um bounding box
Power (workload, TT)         130.0 mW, 101.1 mW of it in macros
Static drop                  1.55%, 10.8 mV (limit 2%)
DRC                          0 judged markers
Coverage                     100% lines, 100% branches
Mutants                      96.7% all, 90.0% control
===========================  ==================================

Notes of the run that limit what it shows:

* DRC ran on 235 of the die's 1,175 windows, drawn by the deck; 167,943
  markers in 15 rules that the kit's stock blocks also break were not
  judged.
* The rtl check's proof rests on 20,000 random cycles for 704 of 20,614
  compare points (the fit's deflection registers among them). The
  project's own equivalence check proved the routed top's netlist equal to
  the RTL in full (below).
* The testbench's runs took 41 s in all, over the 40 s that sign-off
  advises.
* The top is timed by the tile's Liberty views; the flat timing below
  covers the paths inside the tiles.
* Survivors 3, 90 and 95 of the mutant draw are clock-gate enables; the
  design review table gives the reason for each.

The top's own clock report (``build/mmtp/reports/final_clocks.txt``) counts
every sink, the tiles' registers through their views' insertion included:
core_clk arrives at 512.2 ps on average at SS (274.4 ps at FF) with the
port registers within 14.8 ps of that mean, against a limit of 36.7 ps.
The tiles' registers arrive between 511.8 and 530.4 ps at SS. The control
tree's 18 delay cells leave it 31.0 ps later than the core tree at the
register-bus registers at SS and 6.4 ps earlier at FF.

6 Project checks on A8 and T3
=============================

``make checks`` on the layouts of commit ba35419 (tile of 3845518) gave the
results below.

==========================  ==================================================
Check                       Result
==========================  ==================================================
Road loops, 16 instances    +41.1 ps at SS (18 cells, 33.3% SLVT) and
                            +348.6 ps at FF (19 cells, 42.1% SLVT), the same
                            path in every instance
Register-bus crossings      setup +23.1 ps (control to core, SS), hold
                            +32.3 ps (core to control, FF)
Whole design, flat          setup +22.4 ps (SS), hold +9.8 ps (FF)
Tile boundaries             worst of 16 instances: input setup +47.9 ps and
                            output setup +85.9 ps at SS, input hold +58.0 ps
                            and output hold +48.4 ps at FF
Scan shift                  all 2 tile chains and all 40 top chains pass
Four-state reset            no unknown control output in 67 core cycles
                            after reset, for three reset orders
Equivalence                 tile proved in 22.2 s, top in 71.0 s, with the
                            tiles as boxes compared at their pins
==========================  ==================================================

The flat timing reads each tile instance with the tile's extracted SPEF and
propagated clocks. The whole-design line is the worst path of the flat
design, paths inside the tiles included.

7 Left open
===========

* The top's LEF and Liberty views are not written.
* The flow's own router check on the top reports 254 markers (127
  end-of-line spacing, 127 shorts), all at the hit pins on the notch's
  vertical edge, each between the pin's wire and an obstruction at the
  notch's edge. Sign-off's routing check, which runs the checker afresh,
  finds none, and DRC judged none. The cause is not yet found.
* The scan shift check does not yet simulate the all-ones shift of review
  case R10.
