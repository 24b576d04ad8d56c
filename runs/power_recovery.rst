.. ===========================================================================
.. power_recovery.rst : release 1.3 power recovery and core clock trees
.. ===========================================================================

=======================================================================
Runs B0, C1 to C7, D1 to D7 and E1 to E7: Power Recovery (Release 1.3)
=======================================================================

1 Summary
=========

Release 1.3 lays out both levels again from RTL that holds the plane-off
field, with lower power at the same clock and a core clock that arrives
sooner and with less skew. Run B0 is the before layout: the folded RTL laid
out with release 1.2's flow unchanged. Runs C1 to C7 are the candidates
that followed, each built from a commit and judged at placement, after
routing and by sign-off. From D2 on, the flow extracts its routed layouts
as sign-off does (section 6). Runs E1 to E7 worked on the top's core
skew on sign-off's extraction (section 8). The figures of release 1.3's
layouts are those of run E6 (section 7).

2 Before layout (run B0)
========================

Run B0 is commit 4b71113. Both levels gave SIGNOFF PASS. The tile is
release 1.2's tile cell for cell (20,081 cells, 4.632 mW, setup +47.2 ps,
hold +13.9 ps). The top meets setup by +30.0 ps at SS, against +6.5 ps for
release 1.2's ECO top. The ECO had put the field's read term by hand into
the paths from the core reset's port register to ``rdata_q``, and
synthesis of the field with the rest of the RTL leaves those paths with
over 100 ps in hand (``u_control.u_regs.count_q[1][14]`` +119.9 ps at SS).
The top's worst path in B0 is the segment output (flow +18.7 ps, sign-off
+30.0 ps).

The top's own figure is sign-off's block power less 16 tiles and the five
SRAMs with the limits' 2.0 mW each:

    132.413 mW - 16 x 4.632 mW - (18.998 + 10.000) mW = 29.307 mW

The breakdown of both levels (``make power-breakdown`` on B0's sign-off
runs) is listed below in mW. Every cell falls in one group, and the groups
add up to the tile's power and to the top's own figure exactly.

===============================  =============  =============
Group                            Tile           Top (own)
===============================  =============  =============
clock buffers and inverters      0.529 (468)    1.698 (320)
clock gates                      0.064 (59)     0 (0)
sink clock pins                  1.151          9.409
clock wires                      0.594          3.218
register data                    0.494          2.363
combinational logic              0.567          3.921
repeaters                        0.928          8.094
hold buffers                     0.264 (1,319)  0.431 (2,599)
leakage (L, R, SL)               0.041          0.172
total                            4.632          29.307
===============================  =============  =============

Half of each level's power is its clock network, and the sink clock pins
are the largest part of it. The tile's 59 clock gates open for 1.1% to 4.1%
of the cycles (road state 2.1% to 4.1%, road shadows and rank stages
1.1%). The ungated register groups of 8 bits or more that hold their value
in most cycles are listed below, with the first lines of the breakdown.

======  ======================================  =====  ==========  ========
Level   Group                                   Bits   Hold share  mW
======  ======================================  =====  ==========  ========
tile    ``g_horizontal[0].u_decode.position``   29     0.998       0.051
tile    (eight lane position groups)            232    0.998       0.40
tile    ``u_rank.candidate``                    43     0.995       0.074
top     ``u_merge.slot_q[13]``                  43     0.996       0.072
top     ``u_merge.first_q[0]``                  43     0.995       0.072
top     (32 slot and copy groups)               1,376  0.995       2.29
top     ``u_plane_relay.out_value``             352    1.000       0.580
top     ``u_control.u_tables.table_rdata``      160    0.960       0.281
top     ``u_control.u_regs`` plane, threshold   360    1.000       0.594
======  ======================================  =====  ==========  ========

The largest ungated groups by power change about every other cycle
(``u_broadcast.bus_road`` and ``bus_offset``, 288 bits each, 0.89 mW each
at a hold share of 0.51; the tile's ``road_q`` and ``offset_q``) and gain
nothing from a gate.

The clocks of B0 at SS are listed below.

===========================  ========  ========
Figure                       Tile      Top
===========================  ========  ========
insertion at the registers   252.2 ps  534.5 ps
skew at the registers        15.6 ps   33.4 ps
tile pins, first to last     --        279.1 to 293.4 ps
===========================  ========  ========

3 Levers
========

3.1 Tile clock tree
-------------------

The tile's tree was built again with the tree builder's options and its
cells as the only changes, on one placement. Each trial was routed and
recovered and its power read by sign-off's power check alone.

=======  =================================  ========  ======  =======  =========
Trial    Buffers                            Ins. SS   Skew    Buffers  Power mW
=======  =================================  ========  ======  =======  =========
B0       RVT BUFx4 to BUFx12, stock         252.2 ps  15.6    468      4.632
v2       SLVT BUFx8 to BUFx16f, 24 a leaf   161.2 ps  11.6    503      4.634
C1       as v2, 40 a leaf within 30 um      169.9 ps  12.6    388      4.749
v4       LVT BUFx4 to BUFx12f               177.6 ps  9.1     416      4.407
v5       SLVT BUFx4 to BUFx8                158.1 ps  11.0    478      4.393
=======  =================================  ========  ======  =======  =========

Large SLVT buffers made the tree fast but raised its own internal power
(0.67 mW in C1 against 0.53 mW in B0), so C1's tile drew more than B0's.
Small buffers drew least. Trials v2 and C1 had the recovery stage's first
form, v4, v5 and C1 its present one (section 3.4). Each clock gate is moved
to the centroid of its registers before the tree is built. Both levels take
the small SLVT cells from C2 on, and the tile's tree is bounded to 15 ps of
skew.

3.2 Top core trunk
------------------

The trunk of ``flow/mmtp_clock_trunk.tcl`` feeds the 16 tile clock pins by
branches of equal length at each level (MMTP Block Specification, sections
7.1 and 8.4), and the tree builder balances the top's registers against
it. Its first trial, on C1's tile views, gave the tile pins 4.8 ps of
spread at SS and 6.3 ps at FF, where the stock tree of the same netlist
gave 19.3 ps and 22.7 ps. Choosing the trunk root's cell from five sizes
then brought the mean tile register to within 1.6 ps of the top's own at
SS and 0.5 ps at FF (BUFx8).

The first trial missed setup by 69.7 ps after the routed repair. Synthesis
had given a reset inverter shared by ``u_control`` and ``u_ingest`` the
control's name, the region fence put it in the west strip, and the ingest's
reset crossed the die and came back (launch in the hub at 390.7 ps, 733 ps
of data path through buffers at x = 255, 110, 20, 202 and 84 um). Synthesis
now builds the kept modules in place, and the same top met +18.5 ps after
the repair.

Three more changes came from the candidates:

* The joined flat SPEF read 3,221 nodes of the trunk's nets as pins of the
  trunk's cells, which carried the same names (C1). The nets now end in
  ``_out``.
* Small SLVT buffers at the top (C2) gave a tree of 14 levels, and setup
  repair at global route left 33.2% of the top's cells in SLVT. The top
  keeps BUFx8 to BUFx16f.
* With the tree builder's bound at 25 ps, the routed top's registers spread
  27.5 ps at SS (C3). The bound is now 20 ps.
* The SRAMs' clock leaves are copies of the nearest leaf buffer, driven from
  its input net. Once the plane registers had clock gates in the west
  strip, the nearest leaf of an SRAM sat behind a gate, and the SRAM was
  clocked only on register writes. Sign-off's gate-level bench failed every
  run of C5's routed top (theta read 59 in every word, phi and road right)
  while the synthesized netlist passed, and equivalence of C5's routed top
  failed too. Leaves behind a clock gate are now passed over (C7).

3.3 Clock gates
---------------

Three groups of the breakdown's list got clock gates, each in a commit of
its own that quotes its line: the tile's lane position registers (8
gates), the top's plane and threshold registers (25 gates) and the
merge's slots and copies (32 gates). Each gate is held only in cycles in
which its registers would load the value they hold, so the registers keep
their values cycle for cycle. The relays of the plane registers
(``u_plane_relay.out_value``, 0.58 mW) and the table read data were left
ungated: a relay loads in every cycle, and its enable would need a compare
or the register bus's write strobe carried to the hub.

3.4 Recovery after routing
--------------------------

The stage ``recover`` takes every hold buffer out, gives the setup slack
above 27 ps (tile) or 20 ps (top) to smaller cells and higher Vts with the
layout tool's power recovery, and routes, extracts and repairs hold again.
In its first form the routed repair ran with the scan enable free, read
the scan paths as failing by 746 ps and undid its round, so that nothing
was recovered. The hold buffers fell from 1,172 to 756 in the tile and
from 1,720 to 1,203 at the top (C3), and taking them out gained the top
about 10 ps of setup. The power recovery itself resized cells on 538 nets
of the tile in a trial but left the worst setup path and the SLVT share
as they were.

Sign-off read hold from the control port's write data registers into the
SRAMs at 6.1 ps at FF in C1, where the flow read 11.2 ps. The top's
recovery therefore puts its hold buffers back to 16 ps (from C6).

3.5 SRAM clocks
---------------

No clock gate was put in front of the SRAMs' clocks. The SRAM model
charges its clock edges whatever the chip enable, so a gate would lower
the block's figure through the model alone, and a compiled memory does not
spend that power. The SRAMs' rows stand at 19.0 mW in every run, and their pins'
setup and hold did not change by a gate.

4 Candidates
============

The candidates are listed below with the change that each brought and the
figures that decided the next. Flow figures are the final stage's report
(setup at SS, hold at FF, SLVT share of the top's cells, skew of the top's
registers at SS with the SRAM clock pins), and sign-off figures are named
as such.

=====  ========  ===============================  ============================================
Run    Commit    Change                           Outcome
=====  ========  ===============================  ============================================
C1     68ad0de   trunk, tile tree of BUFx8 to     tile sign-off PASS at 4.749 mW; top sign-off
                 BUFx16f SLVT, recovery stage     FAIL on the hold goal (6.1 ps at FF into the
                                                  SRAMs), top's own 29.03 mW; clock report
                                                  PASS (top 350.2 ps, spread 20.7 ps at SS)
C2     5ad5e9c   small SLVT buffers at both       tile sign-off PASS at 3.748 mW; top 33.2%
                 levels, plane register and       SLVT cells after setup repair, over 32%
                 lane position gates
C3     447d33e   top back on BUFx8 to BUFx16f     top SLVT 22.8%, skew 27.5 ps
C4     5548222   top tree bound 20 ps             skew 21.6 ps, setup +32.7 ps; equivalence
                                                  of both levels proved; flat road loop
                                                  +49.7 ps at SS
C5     5027257   merge slot and copy gates        setup +22.2 ps, clock report PASS (top skew
                                                  25.0 ps); gate-level bench and equivalence
                                                  of the routed top FAIL (SRAM clock leaf)
C6     f73aea5   top hold buffers to 16 ps        setup +21.9 ps, hold +16.0 ps
C7     e206b7c   SRAM leaves on the free tree     setup +23.0 ps, hold +16.0 ps, SLVT 31.1%;
                                                  equivalence of the routed top proved
=====  ========  ===============================  ============================================

In C4's flat timing one boundary net of 0.5 fF (``_1591_``, into
``u_tile_8/bus_offset[48]``) read 0.4929 fF against 0.5173 fF in its two
parts, 4.7% off, and the joined-SPEF check failed on it. The difference is
0.024 fF, about the cap of the tile's pin node, and its cause was not
found in the time.

5 Run C7
========

C7 is commit e206b7c. Its tile gave SIGNOFF PASS. Its top failed sign-off
on two goals of release 1.3 only: setup 18.1 ps at SS against 20 ps (core
reset port register to ``u_control.u_table_3.u_ram/ce_in``) and hold
5.0 ps at FF against 10 ps (``u_control.u_axi.wdata_q[3]`` into
``u_control.u_table_1.u_ram/wd_in[3]``). Both stand in ``signoff/pending``.
The flow read +23.0 ps and +16.0 ps on the same layout, so sign-off reads
the SRAM inputs 5 to 11 ps worse than the flow, in C1 as in C7. The cause
was not looked for.

The figures before and after are listed below. Power is sign-off's on the
sustained workload at TT; the top's own figure is its block power less 16
tiles and the SRAMs with the limits' 10.0 mW. The clock figures are the
clock report's at SS (top skew also at FF). Cells exclude fill and taps.

=================================  ===========  ===========  ===========  ===========
Figure                             B0 tile      C7 tile      B0 top       C7 top
=================================  ===========  ===========  ===========  ===========
power, mW                          4.632        3.748        29.307 own   26.270 own
block power_mw                     --           --           132.41       115.24
core insertion, ps                 252.2        178.0        534.5        368.0
skew at registers SS / FF, ps      15.6 / 10.6  12.9 / 9.9   33.4 / 23.2  24.7 / 24.7
flat spread SS / FF, ps            --           --           not run      24.2 / 21.7
setup at SS (sign-off), ps         +47.2        +43.7        +30.0        +18.1
hold at FF (sign-off), ps          +13.9        +11.9        +10.8        +5.0
hold buffers                       1,319        663          2,599        1,609
clock buffers                      468          492          320          353
placed cells                       20,081       18,872       38,659       38,062
=================================  ===========  ===========  ===========  ===========

B0's top skew and insertion are the flow's final report (SRAM clock pins
counted). The top's own logic is 10.4% under B0's, the tile's power 19.1%
under, and the block 13.0% under, all within their bounds. The tile's
clock network fell from 2.34 to 1.63 mW and its hold buffers from 0.26 to
0.18 mW (breakdown of C2, whose tile C7 keeps).

Not run on C7: the flat road-loop record (C4 read +49.7 ps at SS in flat
timing, before the merge gates), view accuracy, scan shift, the four-state
reset check on the netlist, the latency record, the hand-off check and the
top's LEF check. The tile's LEF check fails (211 of 305 pin shapes moved).
Equivalence of C7's routed top with the RTL was proved.

6 Correlation with sign-off (runs D1 to D4)
===========================================

C7's two misses lay where sign-off read the SRAM inputs worse than the
flow. The layout tool's timer was given sign-off's SPEF of C7's top, and it
reproduced sign-off's setup at ``u_control.u_table_3.u_ram/ce_in`` within
0.2 ps (+17.9 ps against +18.1 ps), where the same timer on the flow's SPEF
read +30.9 ps. The difference therefore lay in extraction. The router's own
extractor, on the same DEF and rules, gave the core trunk's nets 8 to 16%
less capacitance (``clknet_7_0_0_core_clk`` 20.9 fF against 24.3 fF) and
long nets such as the core reset's fan-out less delay, although the totals
of most nets were close. The SRAM clock leaves came 10 ps earlier in the
flow than at sign-off at FF, which hid hold misses into the SRAMs, and the
reset path into the SRAM enables came 20 ps earlier at SS.

The eco, recover and final stages now extract each routed DEF with the
installed OpenROAD, as sign-off does, with the platform's rules and via
resistances (``flow/extract.tcl``), and time and repair on that SPEF. The
tile's pins are placed from release 1.2's pin table, the top's outline is
held at release 1.2's, and the recover stage closes its margins in rounds on
the extracted parasitics. The runs are listed below.

=====  ========  ====================================  ==============================================
Run    Commit    Change                                Outcome
=====  ========  ====================================  ==============================================
D1     e09a46f   tile pins from release 1.2's table    tile LEF equal to release 1.2's (flow only)
D2     c841a4f   extraction by sign-off's extractor,   tile sign-off PASS, +58.1 / +13.7 ps, flow
                 margins met on it before the routed   +55.9 / +13.7 ps; top sign-off +25.6 / +15.8 ps
                 repair                                (flow +25.2 / +15.8 ps), 117.28 mW; IR drop
                                                       2.048% on VDD FAIL; outline 471.42 x 246.24 um
D3     c872053   outline held at 469.80 x 245.16 um,   top sign-off +25.3 / +15.5 ps, 116.86 mW, IR
                 closing rounds on extracted           PASS, both LEFs equal to release 1.2's, flat
                 parasitics                            road loop +68.0 ps; top's own logic 26.70 mW,
                                                       8.9% under B0, over its bound
D4     a7c5e1f   hold buffers back to 12 ps, power     top sign-off +26.3 / +10.7 ps (flow +26.2 /
                 recovery again on extracted           +12.0 ps), 116.81 mW, hold buffers 1,807;
                 parasitics                            top's own logic 26.65 mW, 9.1% under B0, over
                                                       its bound
D5     f60903e   merge lead and trail gates (7), ring  top sign-off +29.2 / +12.0 ps, own logic
                 of wire opened after routing          25.30 mW (13.7% under B0), SLVT 25.0%; rtl
                                                       check stopped on memories of the gated
                                                       arrays; clock report: top skew 28.8 ps at SS,
                                                       flat spread 29.9 / 31.7 ps
D6     9d7ea91   leads and trails in packed arrays     top SLVT 41.4% of cells after the repair at
                                                       global route (setup -84.7 ps after the tree),
                                                       over the 32% limit; not signed off
D7     4c4a996   leads and trails in generate blocks   top sign-off +32.2 / +12.1 ps, 115.42 mW, own
                                                       logic 25.25 mW (13.8% under B0), SLVT 24.8%;
                                                       clock report: top skew 33.6 / 27.5 ps, flat
                                                       spread 31.9 / 28.7 ps; view accuracy 2.2 ps
                                                       optimistic on one figure
=====  ========  ====================================  ==============================================

In D2 the top's scan netlist (4,503.9 um2, with 1,755.6 um2 of SRAMs)
needed 0.2 um2 more region than release 1.2's outline gives at 62%, since
the tile's new views changed the top's synthesis, and the floorplan widened
the regions and the die. The commit that holds the
outline (5fe8aa6) names C7 as well, wrongly: C7's netlist (4,464.6 um2)
fitted the frozen outline. D2's IR drop failure was not looked at further,
since D3 on the frozen outline passed.

In D3 the routed repair read hold at +14.2 ps on its own extraction and
left +5.1 ps on sign-off's at ``u_control.u_table_2.u_ram/wd_in[14]``. Two
closing rounds took it to +16.0 ps (96 hold buffers). The hold buffers at
16 ps, 2,228 of them, and a netlist 451 cells larger than C7's raised the
top's own power by 0.43 mW over C7 (register data +0.24 mW, combinational
logic +0.12 mW, hold buffers +0.08 mW), to 8.9% under B0. Because the flow
now reads hold as sign-off does, D4 puts the hold buffers back to 12 ps
only, and gives spare setup slack to power once more after the routed
repair, on the extracted parasitics.

D4's top is 0.38 mW over C7's in its own logic, by the breakdowns of both
(``runs/signoff/power_breakdown_top_D4.txt``): register data +0.23 mW
(switching of the register outputs, 0.87 to 1.11 mW), combinational logic
+0.12 mW, hold buffers +0.04 mW. The top's netlist has 27,962 cells after
synthesis against C7's 27,511 and 817,482 um of wire against 803,953 um.
Both follow the tile's new views, whose pins now stand where release 1.2
placed them rather than where the pin placer put them for this netlist.
This is the likely cause, and it was not tested by a run with C7's pins.
D5 gates the merge's stage 3 leads and trails (7 gates on 301 registers),
the largest ungated groups of D4's breakdown that hold their value in
nearly every cycle whose enable comes from the merge's own registers.

In C4 and D3 the flat SPEF check failed on boundary nets whose annotated
capacitance fell short of their parts (C4's ``_1591_`` by 4.7%, 59 nets of
D3 by up to 9.3%). The cause was the couplings on the pins of cells inside
the tile, which OpenSTA dropped from the joined top net. The stitch now
writes them as ground caps on the pin (checks/README, section 4.1), and
all 2,630 boundary nets of D3 agree within 0.0005%.

7 Results (run E6)
==================

Release 1.3's layouts are those of run E6 (commit 0393742; the commits up
to the release run change the flow only by a hook that reads an unset
bound, and records). Its tile is D7's cell for cell, and D7's top is
described below the table. Both levels give SIGNOFF PASS with
``--record`` (consoles ``runs/signoff/mmtp_tile_E6.txt`` and
``runs/signoff/mmtp_E6.txt``, breakdowns
``runs/signoff/power_breakdown_*_E6.txt``).

The figures before and after are listed below. Power is sign-off's on the
sustained workload at TT; the top's own figure is its block power less 16
tiles and the SRAMs with the limits' 10.0 mW. The clock figures are the
clock report's (``runs/signoff/clock_report_E6.txt``). Clock buffers are
the clock report's count of the level's own core tree, hold buffers the
breakdown's. Cells exclude fill and taps.

=================================  ===========  ===========  ===========  ===========
Figure                             B0 tile      E6 tile      B0 top       E6 top
=================================  ===========  ===========  ===========  ===========
power, mW                          4.632        3.823        29.307 own   25.56 own
block power_mw                     --           --           132.41       115.73
core insertion at SS, ps           252.2        150.3        534.5        352.9
skew at registers SS / FF, ps      15.6 / 10.6  15.0 / 13.2  33.4 / 23.2  25.9 / 22.2
flat spread SS / FF, ps            --           --           not run      23.8 / 30.3
setup at SS (sign-off), ps         +47.2        +58.1        +30.0        +20.8
hold at FF (sign-off), ps          +13.9        +13.7        +10.8        +12.0
hold buffers                       1,319        937          2,599        1,517
clock buffers                      468          471          320          345
placed cells                       20,081       19,281       38,659       38,207
static drop, worst rail            0.33%        0.28%        1.92%        1.42%
=================================  ===========  ===========  ===========  ===========

The tile's power is 17.5% under B0's and the top's own logic 12.8% under,
both within their bounds, and the block 12.6% under. The top's setup at SS
is +20.8 ps against its floor of +20 ps, 6.3 ps under E5's (+27.1 ps,
same synthesized netlist of 28,094 cells). The two straps that cross the
hub's arm at x = 290.3 and 376.7 um take routing room there; that this is
the cause was not tested. Against D7 (own logic 25.25 mW, setup +32.2 ps, skew
33.6 / 27.5 ps, flat spread 31.9 / 28.7 ps, drop 1.75%), E6 spends 0.31
mW more in its own logic, most of it in 60 more clock buffers from the
40 um bound on the tree's clusters (clock buffers and inverters 2.06 mW
against 1.84 mW), and meets the top's skew at FF and the flat spread at SS.
The top's skew at SS (25.9 ps) and the flat spread at FF (30.3 ps) miss
their bounds of 25 ps and stand in ``signoff/pending`` (section 8).

The LEFs of both levels equal release 1.2's, and the project's other checks
on E6 are those of the release run (README, section 1).

8 Top clock skew on sign-off's extraction (runs E1 to E5)
=========================================================

D7 missed the top's skew bound (33.6 ps at SS, 27.5 ps at FF) and the flat
spread (31.9 / 28.7 ps). The top's tree is built and repaired by the layout
tool on its own estimate and extraction; the clock report reads it on the
extraction that sign-off uses. Five runs followed, each from a commit, and
each judged by the flow's final clock figures (same extraction as the
clock report; for D7 they agreed within 0.1 ps). In every run the tile is
D7's cell for cell (same DEF and views).

=====  ========  ====================================  ==============================================
Run    Commit    Change                                Outcome (final top, skew at SS / FF)
=====  ========  ====================================  ==============================================
E1     3dc9ae2,  leaf step after the routed clock      33.6 / 40.7 ps; the tree builder hung all 16
       80bc6b6   repair: each leaf driver and the      clock gates of the merge's copies on one
                 cell above it sized toward the        buffer across 100 um of the hub, 14 to 24 ps
                 median arrival on extracted wires,    behind the median; a lift one stage up would
                 two rounds routed and extracted;      have left them 33 ps early, so none was made;
                 late derate on the tile instances     setup +21.1 ps, hold +12.0 ps (flow)
E2     35f36ef   sink clusters bounded to 40 um        28.6 / 24.8 ps; the tree's own estimate 25.9 /
                                                       19.2 ps; the leaf step's rounds moved the
                                                       latest registers from +15.2 to +18.9 ps of the
                                                       median; setup +26.3 ps, hold +12.1 ps
E3     08fb513   clusters within 25 um; the leaf step  31.0 / 29.2 ps; the tree's estimate 20.6 /
                 sizes two levels above the leaves     17.5 ps, but the routed clock repair left the
                 and holds each cell's siblings        registers within -17.7 and +16.6 ps of the
                                                       median on extracted wires
E4     4531fc8   clusters within 40 um again, with     26.2 / 23.9 ps; the rounds again moved the
                 E3's leaf step                        latest registers later (+15.8 to +19.9 ps)
E5     1e7302b   as E4, with no rounds of the leaf     24.9 / 21.7 ps (clock report 24.9 / 21.7 ps,
                 step                                  flat spread 23.6 / 18.9 ps); setup +26.8 ps,
                                                       hold +12.2 ps (flow); tile SIGNOFF PASS; top
                                                       sign-off +27.1 / +12.2 ps, 115.03 mW, failed
                                                       the drop only (2.2% on VSS, 2.04% on VDD,
                                                       bound 2%)
E6     0393742   one more pair of M5 straps in each    26.1 / 22.2 ps (clock report 25.9 / 22.2 ps,
                 channel between tile columns          flat spread 23.8 / 30.3 ps); SIGNOFF PASS at
                                                       both levels, top +20.8 / +12.0 ps, 115.73 mW,
                                                       drop 1.38% / 1.42%; release 1.3's layouts
E7     8be7b8f   routed clock repair aimed at 15 ps    registers after the repair within -10.5 and
                 on the tool's extraction              +15.7 ps of the median, as in E6; stopped
                                                       after the eco stage, and the bound taken out
=====  ========  ====================================  ==============================================

What moved the figure was the span of the tree builder's clusters. The
merge's registers of one clock gate lie up to 80 um apart along the hub's
arm, its clock gates are sinks of the core tree, and without a bound the
builder gathered them into clusters across the arm, whose buffers drove
long nets late. At 40 um the tree's own estimate fell from 36.6 to 25.9 ps
at SS. At 25 um it fell to 20.6 ps, but the routed tree came out wider.

The leaf step did not help in any run. It sized the right cells on the
extracted wires (in a trial on E2's final layout without routing, the
registers moved from -9.7..+18.9 to -8.0..+18.1 ps of the median), but
each round's routing of the edited clock nets left the latest registers 3
to 4 ps later than the sizing had planned; why was not found. It runs with
no rounds since E5 and only reports the leaves' spread
(``reports/eco_clock_leaves.txt`` of the top's build).

E5 met every clock bound (skew 24.9 / 21.7 ps, flat spread 23.6 / 18.9
ps), but its top failed sign-off's static drop in a channel between tile
columns whose straps stood at one edge (2.2% on VSS). E6 adds a pair of
straps in each channel and passes the drop (1.42%), and its routed tree
came out wider: skew 25.9 ps at SS, and the top's registers 8.6 ps later
at FF (mean) while the tile port registers kept their arrival, which puts
the flat spread at FF at 30.3 ps.
In the clock tree pictures, E6's trunk leaves its root westward to about
x = 200 um before it turns north, where E5's turned north at about x = 290
um, in the channel that now holds the new straps; how much of the change
in arrival this detour makes was not measured.

E7 asked the routed clock repair for 15 ps on its own extraction; the
repair left the leaves exactly as in E6, so the bound was taken out again
and E6 stands. The two misses stand in ``signoff/pending`` with these
figures. What limits them is the routed clock repair's extraction, which
reads the top's tree within 20 ps where sign-off's reads 24.9 to 34.3 ps,
together with the trunk root cell, chosen on the tree's estimate at SS and
FF before routing. A trunk root chosen again after routing was not tried,
and why the leaf step's routing made the leaves later was not found.

The tile instances' late derate (1.06 on cell delays, beside the early
0.94) came with E1: D7's view table had u_tile_12's scan outputs 2.2 ps
optimistic, setup at FF in mode shift. On E5 no view is more than 2.0 ps
optimistic (``runs/signoff/view_accuracy_E5.txt``).
