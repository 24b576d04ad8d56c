.. ===========================================================================
.. power_recovery.rst : release 1.3 power recovery and core clock trees
.. ===========================================================================

===================================================
Runs B0 and C1 to C7: Power Recovery (Release 1.3)
===================================================

1 Summary
=========

Release 1.3 lays out both levels again from RTL that holds the plane-off
field, with lower power at the same clock and a core clock that arrives
sooner and with less skew. Run B0 is the before layout: the folded RTL laid
out with release 1.2's flow unchanged. Runs C1 to C7 are the candidates
that followed, each built from a commit and judged at placement, after
routing and by sign-off. The figures of the release layout are those of
run C7 (section 5). No release run was made.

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

5 Results (run C7)
==================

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
